# laypnr's own options and commands that the top's repairs use

# -hold_missed_only keeps nothing in hand at ends that meet the hold margin, where the
# repair would otherwise pad them for the wires to come
set hold_repair_options {-hold_missed_only}

# hold padding that moves no cell, for the shift-mode repair of the scan links
proc repair_hold_in_place {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves
}

# the sizes that power recovery would choose, proposed inside a trial that is then taken
# back whole, wires and all
proc propose_power_recovery {setup_margin} {
  begin_trial
  repair_timing -recover_power 100 -setup_margin $setup_margin -skip_vt_swap -skip_buffering \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves
}

proc undo_trial {} {
  end_trial -undo
}
