# Abstract of the final layout for the chip's floorplan and router
read_db $::env(HANDOFF_ODB)

# M8 and M9 carry the supply mesh alone. Its M8 straps join the M9 straps as
# supply pins, and the mesh above M7 leaves the copy in memory, so that the
# abstract obstructs M1 to M7 only.
set block [ord::get_db_block]
set top_signal [[[ord::get_db_tech] findLayer M7] getNumber]
set mesh {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getNumber] <= $top_signal} {
        continue
      }
      if {![$sbox isVia] && [$layer getName] eq "M8"} {
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
      lappend mesh $sbox
    }
  }
}
foreach sbox $mesh {
  odb::dbSBox_destroy $sbox
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
