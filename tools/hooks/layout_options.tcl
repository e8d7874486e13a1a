# laypnr's own options for steps of the flow, read by the flow's scripts

# repair_timing -hold keeps about 0.07 ns of hold in hand at ends that already
# meet its margin, for wires still to come. On the extracted routes of the
# routed clock stage none are to come, and that padding took 555 buffers
# there for 11 ends under the margin (runs 26b and 30).
set extracted_hold_options {-hold_missed_only}
