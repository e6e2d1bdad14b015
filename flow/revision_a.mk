# Settings of revision A that no other level shares, read after flow/config.mk and ahead of the stage
# rules; revision B is made on revision A's routed database and so has them too. None is exported: make
# signoff runs the other levels' make commands from this one, and an exported target reached the
# eight-lane derivative's clock tree stage there (run signoff-nineteenth), so the clock tree stage's
# rule hands these to its own session alone.

# Clock arrival
# The chip balances the column reader and the DMA to revision A's mean clk arrival of releases 1.4 to
# 1.8, 232.8 ps at SS and 140.4 ps at FF (run signoff-eleventh). With the netlist of release 1.9 the
# tree builder's tree came 15.9 ps later at SS and 7.3 ps at FF right after the tree (863 leaf buffers
# against 740), and 15.6 and 7.2 ps later routed (run signoff-seventeenth). Revision A so takes the
# grade's way: candidate trees on the placed design, the one that the root trim can bring nearest the
# target at both corners, then the trim. The targets are revision A's means right after its tree in
# release 1.4, on the same placement estimates (241.0 ps slow and 144.4 ps fast, run signoff-eleventh).
CTS_VARIANTS := $(foreach distance,default 80 100,$(foreach size,default 16 24 32 48,$(distance)_$(size)))
ARRIVAL_TARGET_SLOW := 241.0
ARRIVAL_TARGET_FAST := 144.4
ARRIVAL_TRIM_RATIO := 0.56
# The tree builder chooses revision A's buffers, all LVT; the trim tries the root in each LVT size
# that the tree holds, and one or two of them ahead of it.
ARRIVAL_TRIM_BUFFERS := $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
