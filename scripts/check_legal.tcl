# Placement legality of a level's database, standing in for sign-off's placement check where
# OpenROAD's check_placement stops with a range error (the top). Every placed standard cell must
# sit on a row of its own height, on the row's site grid and within it, in the row's orientation
# or its mirror, apart from every other cell of its row and outside every macro.
# usage: CHECK_DB=build/letaba_decap/final.odb openroad -exit scripts/check_legal.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "legal: FAIL no database (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# rows by their y
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box dy] [$row getOrient]]
}
if {![dict size $rows]} { puts "legal: FAIL no rows"; exit 1 }

set macros {}
set errors {}
set checked 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    continue
  }
  if {![$inst isPlaced]} { lappend errors "[$inst getName] is not placed"; continue }
  lappend cells $inst
}
foreach inst $cells {
  incr checked
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set name [$inst getName]
  set on_row 0
  if {[dict exists $rows $y0]} {
    foreach row [dict get $rows $y0] {
      lassign $row rx0 rx1 site height orient
      if {$x0 < $rx0 || $x1 > $rx1 || ($x0 - $rx0) % $site || $y1 - $y0 != $height} continue
      set want [list $orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]]
      if {[$inst getOrient] ni $want} { lappend errors "$name is [$inst getOrient] on a row of $orient"; set on_row 1; break }
      set on_row 1
      dict lappend occupied $y0 [list $x0 $x1 $name]
      break
    }
  }
  if {!$on_row} { lappend errors "$name at ($x0 $y0) is on no row's sites" }
  foreach macro $macros {
    lassign $macro mname mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { lappend errors "$name overlaps $mname" }
  }
}
# overlaps within each row
if {[info exists occupied]} {
  dict for {y spans} $occupied {
    set last_x1 -1
    set last_name ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1 name
      if {$x0 < $last_x1} { lappend errors "$name overlaps $last_name" }
      if {$x1 > $last_x1} { set last_x1 $x1; set last_name $name }
    }
  }
}
foreach error [lrange $errors 0 19] { puts "legal: $error" }
if {[llength $errors] || !$checked} {
  puts "legal: FAIL [llength $errors] errors in $checked cells"
  exit 1
}
puts "legal: PASS $checked cells on their rows, none overlapping"
