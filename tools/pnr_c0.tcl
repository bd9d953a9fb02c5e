# laypnr's own settings for C0, read by every stage of the flow

# hold repair pads only the ends that miss the margin. Without it laypnr also pads ends that meet
# hold narrowly, which at the first C0 trial's top put 1,750 buffers on 72 missing ends
set hold_repair_options {-hold_missed_only}

# laypnr's repair buffers the inputs of hardened blocks, reset nets and wires over blocks against
# crosstalk, which no limit of the design asks for and which sign-off does not time. At the first C0
# trial's top that took about 3,900 buffers on the global routes. The setting is kept in the
# database, so the floorplan makes it once
proc layout_tool_settings {} {
  set_signoff_parts -noise_cures 0
}
