# Parasitics of a routed stage, read from a SPEF that a separate session extracts. Read back, the
# SPEF gave sign-off's hold slack to 0.1 ps, where the extraction left in the session that made
# it read 6 to 15 ps worse at the fast corner (r08, r09). The SPEF is kept beside the database,
# under the database's checksum.
proc read_layout_parasitics {stage} {
  global build_dir level flow_dir
  set odb $build_dir/$stage.odb
  set spef $build_dir/$stage.spef
  set sum [lindex [exec sha256sum $odb] 0]
  set stamp {}
  if {[file exists $spef.sha]} {
    set in [open $spef.sha]
    set stamp [string trim [read $in]]
    close $in
  }
  if {$stamp ne $sum || ![file exists $spef]} {
    exec env LEVEL=$level BUILD_DIR=$build_dir EXTRACT_STAGE=$stage EXTRACT_SPEF=$spef.tmp \
      openroad -no_init -no_splash -exit $flow_dir/extract.tcl > $build_dir/${stage}_extract.log 2>@1
    file rename -force $spef.tmp $spef
    set out [open $spef.sha w]
    puts $out $sum
    close $out
  }
  read_spef $spef
}
