# Functional repair of the routed block
# The scan shift repair adds hold buffers and routes again, so functional timing is repaired once more on the
# extracted wires. Setup is repaired with a margin, which an earlier flow needed against its lighter extraction,
# and which stays so that setup holds through the reroutes that follow. The scan mode port is let go for a last
# repair of the limits, so that the slew on its nets to the reset bypass muxes counts: case analysis holds it in
# both modes, and sign-off read 1.39 ns of slew on it.
# Rounds are made for any gain of setup. The scan shift repair buffers long nets for slew with no regard to
# functional setup, and in run R55 it left setup at -2.0 ns, where the repair made no round because setup was far
# from its target. Rounds for any gain brought it to +0.30 ns in one round on the same block.
source flow/settings.tcl
set repair_input scan_repair
set repair_stage timing_repair
set repair_sdc $sdc_file
set repair_free_ports {}
set repair_slew_ports {scan_mode}
set repair_setup $routed_setup_margin
set repair_hold $repair_hold_margin
set repair_gains any
source flow/routed_repair.tcl
