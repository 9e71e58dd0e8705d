# The platform's layer table underestimates the capacitance of the merge
# unit's long nets in the channels under the macro row, where two thirds of
# it is coupling, and routing cost R4 31 ps of setup against its global
# route. The signal layers take the capacitance per micron that OpenRCX gave
# those nets in R4, so that repair at global route sees that loss.
# Resistance stays as the platform gives it.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.23E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.10E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.88E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.16E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.76E-01

# With that table the estimate still scatters by about 14 ps an endpoint
# against the routed design, and since repair leaves many endpoints just
# over its margin, the worst one lost 23 ps in R5 (+15.3 ps here, -7.9 ps
# routed). Routing also took 44 data pins over the slew limit in R2. The
# repairs at global route keep margins for that.
set ::env(SETUP_SLACK_MARGIN) 25
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10

# Spare flops are placed FIRM and left free for the tree builder. In G4
# setup repair here sized one up, which legalization could not then move
# off a tap cell (DPL-0033). Marked do-not-touch instead, they stopped the
# repair where a net that it had to buffer reached a spare's scan input
# (RSZ-3006). They are made movable here, so that legalization can shift
# one that repair has sized.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
  }
}
