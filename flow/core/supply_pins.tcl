# supply pins of the abstract on M6 alone, the straps where the top's grid lands; the rails'
# stubs at the edges on M1, M2 and M5 take no current from the top
foreach name {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $name] getBTerms] {
    foreach old [$bterm getBPins] {
      set pin [odb::dbBPin_create $bterm]
      foreach box [$old getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
      $pin setPlacementStatus FIRM
      odb::dbBPin_destroy $old
    }
  }
}
