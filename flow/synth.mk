# Synthesis

export SYNTH_HDL_FRONTEND = slang

# Map with the slow corner's delays, since that corner sets the period
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 10000

# The area script maps for delay and gave faster logic on this kit than the default speed script
export ABC_AREA = 1

# Yosys's SAT-based resource sharing ran for over ten minutes on the MQ core without finishing, and
# the shared operators would only lengthen the loop
export SYNTH_ARGS = -noshare

# The MQ core's probability tables are read-only arrays of 64 by 100 bits. Yosys infers them as
# memories before it maps them to logic, and the default limit of 4,096 bits would stop synthesis.
export SYNTH_MEMORY_MAX_BITS = 8192
