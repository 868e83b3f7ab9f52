# laypnr's own settings, sourced by the layout stages from the clock tree on

# Repair would also buffer nets that switching neighbours could flip. No limit of the block asks
# for that, and on a large block it can fill the channels with buffers.
set_signoff_parts -noise_cures 0

# Wire estimates take the platform's extraction rules, so that the clock tree is tuned on the
# wire values that extraction later gives. On set_layer_rc alone, SRAM branches that were tuned
# to their plan landed up to 0.12 ns early once extracted.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Hold repair of the ECO stage
# Repair also pads ends that already meet the hold margin, up to about 0.6% of the cell area.
# ECO_HOLD_MISSED_ONLY=1 turns that off, so that only ends under the margin get hold cells. At
# dre32 release 1.3 the padding took 1,668 of the stage's 1,762 hold cells.
set hold_repair_options {}
if {[info exists ::env(ECO_HOLD_MISSED_ONLY)] && $::env(ECO_HOLD_MISSED_ONLY) eq "1"} {
  lappend hold_repair_options -hold_missed_only
}
