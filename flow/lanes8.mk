# Settings of the eight-lane derivative that differ from revision A's, read after flow/config.mk and
# ahead of the stage rules

# Function
# The derivative implements revision B's function with eight encoder lanes, so synthesis reads revision
# B's patched sources with the derivative's patches applied, in its own build folder. Its RAMs, clocks
# and port budgets are revision A's, and so are its constraints.
SYNTH_SOURCES = $(LANES8_SRC)/patched.txt
SYNTH_RTL = $(LANES8_RTL)

# Floorplan
# The derivative has an outline of its own, sized at the trial from its scan netlist (11,142.5 um2 of
# cells with every flop at its scan twin's area, and 5,793.5 um2 of RAMs, at 50%) and fixed there:
# core 233.442 x 144.990 um, die 235.602 x 147.150 um.
export FROZEN_CORE := 233.442 144.990

# Own checks of the derivative's goals
START_UTILIZATION_MAX := 51

# Pins
# The 643 stream input pins take the west edge up to the ring row's halo, at least three M4 tracks apart.
export WEST_PIN_TOP := ring
export PIN_MIN_TRACKS := 3

# Feed points of the IR analysis on the derivative's own grid
POWER_SOURCES := signoff/gaeta_ser_lanes8.power.toml

# Regions of make congestion-map, in um, from the trial's placement: the descriptor table's cells
# below the packer, the packer's middle, and the west pin band with the ingest register beside it
CONGESTION_REGIONS := descriptors:88,0,126,50 packer:45,50,150,110 west_pins:0,2,25,99

# Placement
# In the trial the descriptor table's eight read multiplexers packed into one disc below the packer at
# the target density, where the router's guides filled 81% of M3 and 77% of M4 and the last 7 gcell
# edges overflowed. The router counts on 75% of the tracks (ROUTE_ADJUSTMENT), so the placer swells
# cells where its own global routes ask for more than that share.
export PLACE_ROUTABILITY := 0.75

# Own check of the placed instance goal, from the synthesis pair
PLACED_INSTANCES_MAX := 75400

# Synthesis at high effort
# At medium effort the layout of release 1.9's RTL placed 75,760 instances, 764 more hold cells than
# release 1.8's, most on one-gate paths from the lanes' stage registers into the scope stack and from
# the ingest into the descriptor table, whose capture clocks the tree put 24 to 31 ps late. A tighter
# skew bound, smaller leaf clusters and later clocks on the lanes' stage registers each left it above
# the goal (75,451 at best). High effort gives 74,946 with +6.0 ps of setup on the router's extraction
# (run signoff-sixteenth). The synthesis pair then also runs at high effort, and the goals stand as
# derived at medium effort.
SYNTH_EFFORT := high
