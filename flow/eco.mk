# Setup sizing and hold ECO after detailed routing

# Sign-off extracts with the kit's nominal rules and scales capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. The ECO reads its own extraction the same way.
export UPWELL_CORNER_CAP_SCALE = slow 1.12 fast 0.88

# Hold to a small margin, with at most 2% of the cells added as hold buffers
export UPWELL_ECO_HOLD_MARGIN = 0.02

# Setup is repaired by sizing only, to a small margin over the extracted routes
export UPWELL_ECO_SETUP_MARGIN = 0.05
