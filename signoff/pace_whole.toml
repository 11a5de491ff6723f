# Time-outs of the whole sign-off runs on the routed layout
# The routed design's constraint audit takes over an hour (two in the shift mode at SS), so every
# time-out is stretched eight times.
patience = 8
