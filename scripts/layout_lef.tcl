source [file dirname [info script]]/../flow/lib.tcl
foreach lef [kit_lef] { puts "lef: $lef" }
