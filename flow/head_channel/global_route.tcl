# AFTER GLOBAL ROUTING
# The last repair round of every level, then the diodes at the partition's inputs, after the last repair so that no
# new buffer comes between a diode and its pin.
source $::env(COMMON_DIR)/grt_repair.tcl
source $::env(BLOCK_DIR_PATH)/input_antennas.tcl
