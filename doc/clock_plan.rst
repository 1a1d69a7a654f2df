Sheki-EQ clock plan
===================

This page records how the core clock ``clk`` and the fabric clock ``hclk`` reach their sinks, the
latency targets of each partition pin, and what the routed layouts measure against them.

Core clock
----------

``clk`` enters at the die's south edge, inside the spine. Two ``BUFx12f`` trunk stages carry it
north along the spine's centerline to a tap buffer at the die center
(``flow/sheki_eq/clock_trunk.tcl``). The tap drives five buffers of its own: one branch to each
partition clock pin, all four of the same length since the pins lie symmetric about the center,
and one root for the spine's sinks. The tree builder is given only the spine's nets, so it leaves
the trunk and the branches as they are. The spine's tree has a free register branch and two
gated branches, behind the clock gates of ``eq_solve`` and ``eq_comp``. The filter table's clock
pin is held open while the tree is built and then joins the leaf net of the nearest register on
the free branch, so the table is clocked inside the register window.

Inside each partition one tree leaves the clock pin. The tree builder gives the SRAM clock pins a
small tree of their own beside the register tree and balances the two; delay cells on the SRAM
inputs carry the hold that the macros need at FF. The tree's leaves are clusters of at most 20
sinks and 25 um, built on an M5 estimate of the clock wires (``flow/common/pre_cts.tcl``).

The partitions' registers sit behind their pins by the clock-tree path of the partition's view,
which the spine's branches do not see. After the tree is built, ``flow/sheki_eq/clock_balance.tcl``
measures the mean arrival of each spine branch and of each partition's registers (pin arrival plus
the midpoint of the view's clock-tree path) at SS, and puts ``BUFx4_ASAP7_75t_R`` buffers in
series at the root of every branch that trails the latest one, until each is within half a
buffer's delay of it. The top's port budgets and hold repair then follow the balanced tree.

The routed ECO of the top moves the clock pin of a port register whose arrival lies more than
35 ps from the mean of the port registers at SS to the nearest leaf net of its own branch, since
sign-off holds those registers within 50 ps of their mean (``flow/eco.mk``). In the release run it
moved two (``u_spine.meta_delay[140]`` and ``[83]``).

The routed ECO of each level then holds its registers of ``clk`` inside a window about their median
arrival at SS (the sink window, ``flow/common/eco.tcl``): a leaf net whose registers come before
the window takes a smaller driver of its kind, within the largest clock slew that any register of
the clock already had, and a register still outside moves to the nearest leaf net of its branch,
within 30 um, that arrives at least 5 ps inside the window, at most four to a leaf net. The
partition's window is the plan's 0.278 +/- 0.040 ns from the pin, placed about the median that
flat timing read (38 ps before it to 41 ps after); the top's is 32 ps before the spine's median
to 64 ps after, the 96 ps that holds the partitions' flops of release run R1 (finding C19 of the
design review). Memories and clock gates stay where they are, and the window is judged at SS
only; flat timing judges both corners.

Fabric clock
------------

``hclk`` has its own small tree at the spine's south end, next to the AHB pins. Its registers
meet core registers only through the handshake and the synchronizers, which carry bounded
delays and no hold check.

Targets and measurements
------------------------

The partition's SDC takes its pin latency as source latency: 187 ps at SS and 127 ps at FF, the
middle of what release run R1's routed top delivered (section "Clock plan" of the plan), and
every copy's pin must be reached within 10 ps of that. The plan's other targets at SS are
0.278 +/- 0.040 ns from the pin to the partition's sinks, and 0.45 +/- 0.05 ns flat at every flop
and SRAM clock pin, at most 0.595 ns, with a flat skew of at most 0.100 ns. The pin and sink
targets then bound the flat window at 0.400 and 0.500 ns.

The tables give what flat timing of the release run R1 measured (``flow/checks/flat_timing.sh`` on
the sign-off runs' netlists and extracted parasitics of both levels). Arrivals are late arrivals
with the 5% derate, counted from the ``clk`` port. A partition pin is timed at the first cells
that its clock net reaches inside the partition, so it includes the short wire from the pin.

================ ============ ============ ============ ============
Partition pin    Target SS    Measured SS  Target FF    Measured FF
================ ============ ============ ============ ============
``u_port0/clk``  172 ps       189.8 ps     118 ps       130.1 ps
``u_port1/clk``  172 ps       183.2 ps     118 ps       122.8 ps
``u_port2/clk``  172 ps       190.8 ps     118 ps       130.9 ps
``u_port3/clk``  172 ps       183.0 ps     118 ps       122.5 ps
================ ============ ============ ============ ============

==================================== =================== =================== ===================
Sinks                                Target SS           Measured SS         Measured FF
==================================== =================== =================== ===================
partition sinks, from the pin        278 +/- 40 ps       227.1 to 317.7 ps   145.5 to 216.8 ps
partition flops, flat, each copy     450 +/- 50 ps       410.1 to 508.6 ps   268.0 to 347.8 ps
partition flops, skew in each copy                       86.5 ps             69.2 ps
partition SRAMs, flat                450 +/- 50 ps       463.7 to 481.9 ps   301.3 to 318.0 ps
spine flops, flat                    450 +/- 50 ps       416.8 to 525.6 ps   243.8 to 350.1 ps
filter table, flat                   450 +/- 50 ps       449.2 ps            273.6 ps
every core sink: latest              at most 595 ps      525.6 ps            350.1 ps
every core sink: skew                at most 100 ps      115.5 ps            106.3 ps
``hclk`` flops (not judged)                              122.8 to 129.8 ps   74.3 to 81.3 ps
==================================== =================== =================== ===================

=================== ===================== ================ ===========
Level               Hold cells            Share of area    Limit
=================== ===================== ================ ===========
``eq_port``         3,037                 6.57%            under 10%
``sheki_eq`` spine  1,078, and 694 other  2.59%            under 10%
                    HB cells
=================== ===================== ================ ===========

The contract is not met. Every pin lies 11 to 19 ps late at SS, and ``u_port0`` and ``u_port2``
12 to 13 ps late at FF. The balance step put no buffer on a partition branch in this run, since the
partitions' mean led every spine branch. The pins are late because the step judges them on
placement estimates, which read them about 164 ps, 19 to 27 ps below the extracted figures, and
it never looks at FF (Sheki-EQ design review, findings C16 and C17). The partition's own sign-off
counts from its registers and is not moved by the pin figure, but at FF the spine's command
registers are clocked up to 52 ps ahead of a north copy's mean, where its SDC allows 42 ps
(finding C18). Flat hold is still met at both corners (+24.1 ps at SS, +2.7 ps at FF).

Flat skew misses the limit by 15.5 ps at SS and 6.3 ps at FF. The spine's free register branch
alone spans 108.8 ps (416.8 to 525.6 ps), and the partition copies together span 98.5 ps, each
86.5 ps, because their earliest flops come 227 to 231 ps after the pin, sooner than the sink
target allows (finding C19). The balance step moves a branch only at its root, so it cannot
narrow one.
