# On routed wires laypnr's hold repair keeps slack in hand at ends that
# already meet the margin, unless told otherwise. From a worst slack of
# +0.021 ns in shift at ff it added 341 hold cells and ended at +0.122 ns
# (run trial-15a), so only the ends that miss the margin are padded.
set routed_hold_options {-hold_missed_only}
