# CLOCK TREE
# H-tree buffers. The spine's two tap buffers are sized from the list to meet the lanes' taps.
export HTREE_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export HTREE_BUFFER = BUFx16f_ASAP7_75t_SL
export HTREE_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export HTREE_SPINE_SIZES = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export HTREE_LAYERS = M6-M7
# Distances in um: arm buffers from the lanes' clock pins toward the spine, tap buffers from the pins,
# and every H-tree buffer from a macro's keep-out.
export HTREE_ARM_OFFSET = 6.0
export HTREE_TAP_OFFSET = 1.5
export HTREE_CLEARANCE = 1.0
# The spine's tree takes SLVT buffers. With LVT its leaves came 225 ps behind the tap, against the
# lanes' 182 ps, and with SLVT 190 ps.
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Clock gates whose registers span more than CTS_GATE_SPAN (um, half perimeter) are split, every gate
# takes CTS_GATE_CELL, and a gate whose registers come more than CTS_GATE_LATE (ps) after the spine's
# mean moves up a level of the tree.
export CTS_GATE_SPAN = 40
export CTS_GATE_CELL = ICGx2_ASAP7_75t_L
export CTS_GATE_LATE = 15
# Skew bound of the spine's tree, in ps.
export CTS_MAX_SKEW = 40
# Each SRAM clock pin is tapped off the register tree this far (ps) ahead of the registers beside it,
# from a tree net whose driver lies within the reach (um). A reach of 60 um left three banks 61 to
# 78 ps ahead, for want of a net of the right level near them.
export SRAM_CLOCK_LEAD = 40
export SRAM_TAP_REACH = 100
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL

# REPAIR
# Margins in ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
# Hold buffers as a share of cell area, in percent, must stay below this.
export HOLD_BUFFER_PCT = 10
export ROUTED_HOLD_SLACK_MARGIN = 3

# ROUTING
# Capacity kept back from global routing, by layer. At 0.25 throughout, M6 and M7 held 423 of the 516
# tracks of overflow, over the lanes beside their south-edge pins where nothing below M6 is free, while
# carrying only 22% of their tracks, so they keep back less.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10
# Rounds against overflow. Given, they also keep global routing from ending early, which had left 13
# tracks of overflow beside the south lanes' pins.
export ROUTING_ITERATIONS = 100
# Detailed routing starts only where setup on global routes misses by less (ps), and stops with what
# it has left after this many seconds.
export ROUTE_START_SLACK = 20
export ROUTE_TIME_LIMIT = 2400
# Fill of every flavour that the rows hold: the netlist has RVT inverters.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
