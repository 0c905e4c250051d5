import hashlib
import os
import re
import subprocess


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines)


def short_hash(path):
    if not os.path.exists(path):
        return "missing"
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()[:12]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()
        return head + ("+changes" if dirty else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def replace(path, name, body):
    # a block runs from its opening comment to its closing one, both kept
    text = open(path).read()
    start = f".. generated block {name}\n"
    end = f".. end of generated block {name}\n"
    pattern = re.compile(re.escape(start) + r".*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise SystemExit(f"{path}: no generated block {name}")
    text = pattern.sub(lambda match: start + "\n" + body.strip("\n") + "\n\n" + end, text)
    with open(path, "w") as handle:
        handle.write(text)


def read_flat(folder, session):
    values = {}
    path = os.path.join(folder, f"{session}.txt")
    if not os.path.exists(path):
        return values
    for line in open(path):
        parts = line.split()
        if len(parts) == 2 and parts[0].startswith("slack."):
            values[parts[0]] = None if parts[1] == "none" else float(parts[1])
    return values


def port_windows(report, mode, clock="clk"):
    # sign-off's port-register window by corner, read from its clocks items; its port_skew figure is the
    # largest over every mode, and in mode shift the window is bounded far more loosely
    windows = {}
    for item in report.get("checks", {}).get("clocks", {}).get("items", []):
        found = re.fullmatch(rf"port_skew/{mode}/(\w+)/{clock}", item["name"])
        if found:
            windows[found.group(1)] = float(item["text"].split()[0]) * 1000.0
    return windows
