# Router options of the timing model session

proc model_options {} {
  # Time the inputs of a gate that carry one signal one at a time, as sign-off times the block. Timed as switching
  # together, they made the derivative's slow model 13 ps pessimistic at s_axil_bready hold and 14 ps at
  # s_axil_wready's earliest fall, against the block's own timing.
  set_joint_inputs 0
}
