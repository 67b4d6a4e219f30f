# Flow settings of flitrx, by stage
export DESIGN_NAME = flitrx
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS ?= 4

# Synthesis
export CLOCK_PERIOD_PS = 1000
# Masters whose inputs are reached only through short M1 bars on neighbouring tracks. The router's first pass
# left 0.4 to 2.0 violations on each instance of AO221x1, AO221x2, AO222x2, OA222x2, AO32x1, AO32x2 and OA211x2,
# against 0.08 to 0.10 on AO22x1 at the same local density (cell access record). The list is every master with
# at least four inputs that are one M1 bar no taller than 0.131 um (flow/hard_access_cells.py on the kit's
# cell LEF, which also names AO33x2, OA33x2 and the AO331 to OA333 sizes, of the same layout and little used), and
# OA211x2 on its measured rate.
export HARD_ACCESS_CELLS = $(foreach cell,AO221x1 AO221x2 AO222x2 AO32x1 AO32x2 AO331x1 AO331x2 AO332x1 AO332x2 AO333x1 \
  AO333x2 AO33x2 OA222x2 OA331x1 OA331x2 OA332x1 OA332x2 OA333x1 OA333x2 OA33x2 OA211x2,$(cell)_ASAP7*)
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* $(HARD_ACCESS_CELLS)

# Floorplan: a 2:1 rectangle whose lower right corner (notch) belongs to the transmit flit layer.
# The width is the one that the frozen RTL's area gave at 48% utilization. With it empty, the outline is derived
# from the netlist's area again.
export CORE_UTILIZATION = 0.48
export DIE_WIDTH_UM = 439.560
export NOTCH_WIDTH_SHARE = 0.4
export NOTCH_HEIGHT_SHARE = 0.5
export CORE_MARGIN_UM = 2.16

# Macros
export BANK_MASTER = fakeram_256x128
export BANK_PATTERN = *u_rxbuf*
export SHADOW_MASTER = fakeregfile_64x64
export SHADOW_PATTERN = *u_shadow_queue*
export BANK_PAIRS_LEFT = 6
export BANK_PAIR_PITCH_UM = 43.2
export SHADOW_ROW_Y_UM = 14
export SHADOW_CHANNEL_UM = 6
export MACRO_HALO_UM = 1.08
export BANK_ROW_BLOCKAGE = 1
# Flipped pairs put the banks' clock, address and enables right over the band, so each macro clock buffer
# sits beside its pin, and they cut repair's buffers from 9,375 to 5,995. Legalization of every floorplan in the
# second floorplan record ran for 7 to 55 minutes because the north-edge port buffers had no site within its
# vertical limit; BANK_ROW_CLEAR now moves them, with the cells over the row, to the row's foot. A density
# cap on the band under the row (BANK_BAND_DENSITY) emptied it to 8% and sent the read side's control into
# the open corner.
export BANK_FLIP = 1
# The row holds the banks by read class, one class to a quarter of the row, so that a lane of the read
# crossbar gathers from two neighbouring pairs and a lane of the write register feeds those four banks alone.
# With the write lanes in class order too, global route after placement (3 iterations) fell from 4,186 to 9
# overflow and the placement's setup from -118.2 to -25.8 ps.
export BANK_ORDER ?= class
export BANK_ROW_CLEAR = 1
export BANK_BAND_HEIGHT_UM = 26
export BANK_BAND_DENSITY = 1.0
export CORNER_DENSITY = 0.3
export NOTCH_STRIP_DENSITY = 0.4
export NOTCH_STRIP_REACH_UM = 20
# Density caps on boxes for global placement, x0 y0 x1 y1 share in um, repeated; none in the flow. The router
# spends over a third of each pass in the band at y 80 to 120 um (bank-row crossing record).
export PLACE_DENSITY_CAPS ?=
# Global placement in the placer's routability mode (1), which inflates cells where its own congestion
# estimate runs high; off in the flow
export PLACE_ROUTABILITY ?= 0
export LEGAL_DISPLACEMENT_UM = 200 60

# Placement and repair
export REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* $(HARD_ACCESS_CELLS)
export PLACE_DENSITY = 0.62
export DPL_PAD_SITES = 0
export FANOUT_LIMIT = 32
export FANOUT_GROUP = 24
export FANOUT_BUFFER = BUFx4_ASAP7_75t_L
export FANOUT_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
# Setup repair at placement, on the re-pipelined read side: 18 minutes at six threads for -648 to -25.6 ps
export PLACE_REPAIR_TIMING = 1
export REPAIR_TNS_PERCENT = 10
export REPORT_PATHS = 20
export TAP_DISTANCE_UM = 25

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
