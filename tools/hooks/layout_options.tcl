# laypnr's own options for steps of the flow, read by the flow's scripts

# repair_timing -hold keeps about 0.07 ns of hold in hand at ends that already
# meet its margin, for wires still to come. On the extracted routes of the
# routed clock stage none are to come, and that padding took 555 buffers
# there for 11 ends under the margin (runs 26b and 30).
set extracted_hold_options {-hold_missed_only}

# The setup repair on the extracted routes leaves the built clock tree as it
# is. Held to steps that change a few cells at a time, it stopped at +0.979 ns
# in run 38c, because only a buffer cures a net that detours round a row of
# reference banks. Its buffering took 784 buffers for 24 ends (run 38b), which
# moved the typical power at a uniform activity by under 0.1%.
set extracted_setup_options {-skip_last_gasp}
