# Filler cells without decap, ahead of detailed routing
filler_placement $::env(UPWELL_FILL_CELLS)
check_placement
global_connect
