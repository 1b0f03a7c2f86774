# Setup sizing and hold ECO after detailed routing

# Sign-off extracts with the kit's nominal rules and scales capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. The ECO reads its own extraction the same way.
export UPWELL_CORNER_CAP_SCALE = slow 1.12 fast 0.88

# Hold to 0.05 ns, with at most 1% of the cells added as hold buffers in each round. The hold
# buffers are judged before they are routed, and at 0.02 ns sign-off read between -0.013 and
# +0.016 ns on the routes of commits b264213 to 8136624.
export UPWELL_ECO_HOLD_MARGIN = 0.05

# Setup is repaired by sizing only, to a small margin over the extracted routes
export UPWELL_ECO_SETUP_MARGIN = 0.05

# Buffers beside drivers that sizing can't help (eco_drive_buffers): macro inputs over 90% of their
# 0.595 ns slew limit, macro outputs over 90% of their 64 fF limit, and drivers slower than 0.45 ns on
# paths within 0.2 ns of a setup miss
export UPWELL_ECO_DRIVE_BUFFER = sg13g2_buf_8
export UPWELL_ECO_MACRO_SLEW = 0.536
export UPWELL_ECO_MACRO_CAP = 0.0576
export UPWELL_ECO_DRIVE_SLEW = 0.45
export UPWELL_ECO_DRIVE_MARGIN = 0.2

# A hold buffer on a path near a setup miss goes where the hold slack through it, less its own delay,
# keeps the hold margin and this much more at every corner, for the wire that joins its two nets
export UPWELL_ECO_HOLD_EXCESS_GUARD = 0.03

# Setup is met by sizing and drive buffers. The narrow outline adds useful skew in its last ECO
# (flow/narrow_settings.mk).
export UPWELL_ECO_USEFUL_SKEW = 0
