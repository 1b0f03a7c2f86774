# Supplies of the buffers that placement added
global_connect

# The stock detailed placement step sources the platform's wire parasitics again: the fitted ones
# stand for the reports of this stage
source $::env(LAYER_PARASITICS_FILE)
