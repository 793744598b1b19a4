# DESIGN
export DESIGN_NAME = rlc_lane
export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT
export STAGING_MACRO = fakeram7_128x64
export QUEUE_MACRO = fakeram7_64x28

# FLOORPLAN
# Routed cells (taps and fill aside) over the core less the macros and their
# halos, in percent. The routed cells are the synthesized scan netlist's times
# the growth that the last route showed.
export CORE_UTILIZATION = 54
export ROUTED_GROWTH = 1.19
export LANE_HEIGHT = 126
export MACRO_HALO = 1.08
# The core stands back from the outline by one row and four sites, so that
# the rails, the strap ends, their via pads and the cells' own drawing at the
# row ends all stay inside the outline.
export CORE_MARGIN_X = 0.216
export CORE_MARGIN_Y = 0.27
# Global placement keeps logic out of a soft strip along each SRAM's pin
# edge, so that the hold buffers (about five on each input) land there.
export SRAM_PIN_CHANNEL = 4.0
export TAPCELL_DISTANCE = 25

# POWER GRID
export PDN_STRAP_LAYER = M5
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_PITCH = 1.35

# PINS AND ROUTING
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# Skew bound of the tree, held under the port registers' allowance around
# the mean arrival. Times are in ps, as in the SDC.
export CTS_MAX_SKEW = 40
# Each SRAM clock pin is tapped off the register tree this far ahead of the
# registers beside it, from a tree net whose driver lies within the reach (um).
export SRAM_CLOCK_LEAD = 40
export SRAM_TAP_REACH = 60
# Hold margins (ps) after the tree and on global routes. The second repair
# sees wires close to the final ones, so both stay small to keep the hold
# buffers under their share.
export HOLD_SLACK_MARGIN = 5
export ROUTED_HOLD_SLACK_MARGIN = 3
# Hold buffers as a share of cell area, in percent, must stay below this.
export HOLD_BUFFER_PCT = 8

# ROUTING
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Detailed routing starts only where setup on global routes misses by less (ps).
export ROUTE_START_SLACK = 20
# Seconds after which detailed routing stops with what it has left.
export ROUTE_TIME_LIMIT = 1200
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export GDS_ALLOW_EMPTY = fakeram7_.*

# CHECKS
# Utilization of the placed lane, cells and macros over the core, in percent.
export PLACED_UTILIZATION = 50 62
