# DESIGN
export DESIGN_NAME = rlc_lane
export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT
export STAGING_MACRO = fakeram7_128x64
export QUEUE_MACRO = fakeram7_64x28

# FLOORPLAN
export CORE_UTILIZATION = 54
export LANE_HEIGHT = 130
export MACRO_HALO = 1.0
# Global placement keeps logic out of a soft strip along each SRAM's pin
# edge, so that the hold buffers (about five on each input) land there.
export SRAM_PIN_CHANNEL = 4.0
export TAPCELL_DISTANCE = 25

# POWER GRID
export PDN_STRAP_LAYER = M5
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_PITCH = 5.4

# PINS AND ROUTING
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0

# CHECKS
# Utilization of the placed lane, cells and macros over the core, in percent.
export PLACED_UTILIZATION = 50 62
