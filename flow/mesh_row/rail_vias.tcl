# Channel rails: M1 to M2 via arrays cut into short pieces
#
# pdngen joins each M1 rail to the M2 rail above it with one via array the
# length of the overlap, 36,000 cuts on a rail that spans the row. The router
# loads a fixed via whole into every worker that touches it, so each worker
# near the channels carried some 30 such arrays, and its stubborn-tile passes
# grew past 38 GB at eight threads (run row-7). The arrays are replaced here
# by pieces of at most 128 cuts on the same cut positions, which leaves the
# rails' connection unchanged.

set block [ord::get_db_block]
set piece_limit 128
set pieces [dict create]
set replaced 0
set cuts 0

proc rail_via_piece { block model count } {
  set name "[$model getName]_piece_$count"
  set via [$block findVia $name]
  if { $via ne "NULL" } {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [$model getViaParams]
  $params setNumCutCols $count
  $via setViaGenerateRule [$model getViaGenerateRule]
  $via setViaParams $params
  return $via
}

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    set long {}
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } { continue }
      set via [$sbox getBlockVia]
      if { $via eq "NULL" || ![$via hasParams] } { continue }
      set params [$via getViaParams]
      if { [[$params getCutLayer] getName] ne "V1" || [$params getNumCutRows] != 1
           || [$params getNumCutCols] <= $piece_limit } {
        continue
      }
      lappend long $sbox
    }
    foreach sbox $long {
      set via [$sbox getBlockVia]
      set params [$via getViaParams]
      set columns [$params getNumCutCols]
      set pitch [expr { [$params getXCutSize] + [$params getXCutSpacing] }]
      lassign [$sbox getViaXY] x y
      set type [$sbox getWireShapeType]

      # Cut k of the array stands at x + (k - (columns - 1) / 2) * pitch
      for { set first 0 } { $first < $columns } { incr first $piece_limit } {
        set count [expr { min($piece_limit, $columns - $first) }]
        set piece [rail_via_piece $block $via $count]
        set offset [expr { (2 * $first + $count - $columns) * $pitch / 2 }]
        odb::dbSBox_create $swire $piece [expr { $x + $offset }] $y $type
      }
      odb::dbSBox_destroy $sbox
      incr replaced
      incr cuts $columns
    }
  }
}
puts "Rail vias: $replaced M1 to M2 arrays ($cuts cuts) cut into pieces of at most $piece_limit cuts"
