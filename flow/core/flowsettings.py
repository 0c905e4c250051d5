import math
import re


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            text = match.group(2)
            try:
                values[match.group(1)] = float(text) if "." in text else int(text)
            except ValueError:
                values[match.group(1)] = text
    return values


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 6)
