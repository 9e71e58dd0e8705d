# Routing cost the CRC loop 31 ps of setup against global route (G5 to R4),
# and took 44 data pins over the slew limit (R2). The repairs at global
# route keep margins for that.
set ::env(SETUP_SLACK_MARGIN) 25
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10

# Spare flops are placed FIRM and left free for the tree builder. Setup
# repair here once upsized one, which legalization could not move off a
# tap cell (DPL-0033), so from here on they are marked like the other
# spare cells.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
