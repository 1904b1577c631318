# HOLD REPAIR OF AN ECO ROUND
# Only ends that miss the margin get buffers. Without -hold_missed_only the
# repair also pads ends that meet hold narrowly: on the first trial that
# was 525 buffers for 701 ends that met, each of them a touched instance.
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_placing_again
