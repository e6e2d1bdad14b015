Run power-budget: idle power of every level and the eight-lane derivative's small-field window
==============================================================================================

The chip's power budget needs two figures that the sign-off's workload power does not give: what
each level draws with both clocks running and no traffic, and what the eight-lane derivative draws
when every lane is busy every cycle. This run measured both with ``make power-budget`` (and
``make power-budget-eco`` for revision B) at commit 8489a97 on the build of run signoff-fourteenth,
whose five routed DEFs are byte for byte those of run signoff-fifteenth. Every figure is an
estimate at TT (0.7 V, 25 C) and the functional periods: clk at 909 ps (833 ps in the grade), hclk
at 2.5 ns.

Method
------

The bench's directed run (``test=directed``) runs once on each level's routed netlist in the
simulator, from a random two-state start, and ``power/activity_dump.sv`` dumps every net of the
netlist. The run counts only if the bench passes, and all six passed. No run was added to the bench:
the directed run already holds the small-field window of the eight-lane derivative, whose start and
end ``lanes8/window_marks.sv`` prints from the bench's own window variables.

``scripts/power_activity.py`` turns a window of a dump into transitions per clk period and duty for
every bit. The static timer (``flow/power_budget.tcl``) reads the kit's TT views, the routed netlist
and the hand-off's extracted parasitics (one extraction serves all corners), sets that activity on
every pin of each net, and reports power by group. RAMs are the macro group, the clock network is
the timer's clock group (tree buffers and clock gates), and the rest is registers and logic.

- Idle takes the quiet spans of the directed run: resets released, the descriptor table written, no
  valid beat on either stream and no AHB transfer, each span after 16 settling cycles and at least 8
  cycles long. The bench drives random values on the stream data and the AHB address while nothing is
  valid, which a held bus would not do, so idle takes only the clock network's nets from those spans
  and holds every input at its idle level. The clock gates then run as the design left them.
- Clocks alone holds the inputs the same way and lets the timer run every gated branch at its
  clock's rate: an upper bound on idle, with every clock gate open.
- The small-field window is the 1,189 cycles from the window's first output beat to its last
  record, with every net's own activity.
- The eight-lane derivative's workload figure comes from the whole workload run by the same method,
  to set the window beside a figure of the same kind.

The sign-off power figure adds the IR analysis's assumed RAM power (3 mW a ring RAM and 1 mW a
prefix RAM; 12 mW and 1 mW in the two-RAM derivative), 26 mW at every level, to the timer's
figure. The tables give the timer's figure and, in the last column, that sum.

Idle
----

==================  =======  ===========  =======  =========  =======  ==============  ===============
Level               Cycles   RAMs         Clock    Rest       Total    Clocks alone    With 26 mW of
                                                                       (gates open)    RAM power
==================  =======  ===========  =======  =========  =======  ==============  ===============
Revision A          453      30.88 mW     2.22     2.28       35.38    46.07           61.4 mW
Revision B          453      30.88        2.22     2.28       35.38    46.07           61.4
1.2 GHz grade       462      33.58        2.25     2.48       38.31    50.40           64.3
Two-RAM (ring2)     453      12.35        1.87     2.34       16.56    27.39           42.6
Eight-lane          424      30.88        2.18     2.36       35.42    47.06           61.4
==================  =======  ===========  =======  =========  =======  ==============  ===============

All figures in mW. Leakage is part of every figure: 1.44 mW in revision A and B, 1.45 mW in the
grade, 0.66 mW in the two-RAM derivative and 1.47 mW in the eight-lane derivative, of which the RAMs
hold 1.29 mW (0.52 mW with two wide RAMs).

The kit's RAM views charge their internal energy on every clock edge whatever the enables, so each
narrow RAM draws 2.96 mW at 1.1 GHz and 3.23 mW at 1.2 GHz in idle as on the workload, and the ten
RAMs make 87% of revision A's idle figure. The two-RAM derivative has four RAMs, so its idle is less
than half. Without traffic 24 of revision A's 168 clock gates stay open (26 of 176 in the eight-lane
derivative): each lane's two control gates, the descriptor table's control gate, the level
tracker's two valid gates and seven gates of the splice. Their enables hold the front-end advance,
which is high whenever the output is not held, so those registers are clocked while idle. With
every gate open the idle would be 10.7 to 12.1 mW higher.

Small-field window of the eight-lane derivative
-----------------------------------------------

=========================================  ======  ========  =======  ========  =======  ==========
Activity                                   Cycles  RAMs      Clock    Rest      Total    With 26 mW
=========================================  ======  ========  =======  ========  =======  ==========
Small-field window, every lane every beat  1,189   31.00     7.38     32.43     70.80    96.8 mW
Whole workload run, this method            5,236   31.00     5.76     26.92     63.68    89.7
Whole workload run, sign-off (run          5,236   31.14     5.76     27.00     63.90    89.90
signoff-fourteenth)
=========================================  ======  ========  =======  ========  =======  ==========

All figures in mW. The rest is registers 18.76 mW and logic 13.66 mW in the window, against 14.42
and 12.58 mW in sign-off's workload figure. The method reads the workload 0.22 mW (0.3%) below
sign-off's figure for the same run, from a different simulator and start state, and the clock
network to within 0.01 mW. On the small-field window the derivative draws 7.1 mW more than on the
workload: 5.5 mW in registers and logic, because all eight lanes, the descriptor reads and the
scope stack's lane sums work every cycle, and 1.6 mW in the clock network, because the lanes' data
gates stay open. On the sign-off's basis that is about 96.8 mW, 4.2 mW above the derivative's power
goal of 92.6 mW, which is set on the workload and does not cover this traffic.

Checks of the scripts
---------------------

- ``make test`` holds the activity script on a small dump: a window between two marks, the whole
  run, idle spans with settling, too short an idle, a missing mark and a missing dump.
- The timer's script stops before it reads the design when its activity file is missing, seen
  once by hand and kept in ``make test``::

    $ ACTIVITY=build/power/none_activity.tcl ... sta -no_init -no_splash -exit flow/power_budget.tcl
    Error: power_budget.tcl, 7 power_budget: no activity file build/power/none_activity.tcl

- Every window's activity reached every net of the netlist (75,637 nets in the eight-lane window,
  no name unmatched), and idle reached every clock network net (1,161 in revision A).

What was not done
-----------------

- Only TT was timed. Leakage at SS and FF stays in the integration notes from the hand-off.
- The simulation has no delays, so glitches are not counted, as in sign-off's figure.
- Idle spans are short, 26 to 29 spans of 10 to 48 cycles after settling, because the directed run
  moves on soon after each record leaves. Two of the splice's gates (a line gate and the fetch gate)
  toggled once in revision A's 453 idle cycles, so some span still held the end of a drain; their
  share is below 0.01 mW. Which gates are open was not compared span by span.
- The 26 mW of RAM power is the IR analysis's assumption, not a figure of the RAMs' views.
- The decap cells have no Liberty view and are left out, as in every power figure of the project.
