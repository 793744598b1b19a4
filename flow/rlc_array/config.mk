# RUN
export THREADS ?= 4

# FLOORPLAN
export MACRO_HALO = 1.08
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# POWER GRID
export PDN_M5_PITCH = 10.8
export PDN_TOP_PITCH = 10.8
# The SRAM and lane grids keep the core straps back by less than the rows are cut, so the last rail
# beside a macro still meets a strap.
export PDN_MACRO_HALO = 0.54
# Rows of cuts in each M5 to M8 via stack
export PDN_STACK_ROWS = 8

# PLACEMENT
export PORT_BUFFER = BUFx4f_ASAP7_75t_L
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export CELL_PAD = 0
# The spine's width is set by its SRAMs, so cells have room to spare and speed is worth more area than
# the default price gives.
export AREA_PER_PERIOD = 20
export CLOSE_REACHABLE = 1
