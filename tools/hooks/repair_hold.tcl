# HOLD REPAIR
# Only ends that miss the margin get buffers. Without -hold_missed_only the
# repair also pads ends that meet it, for coupling and variation that the
# margin and the constraints' hold uncertainty already cover: 4,557 buffers
# in run R17, against 50.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
