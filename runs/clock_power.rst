Clock power of release 2.1
==========================

Release 2.0 spends 19.32 mW of its 48.56 mW of standard-cell power in the
clock network (sign-off ``clock_power_mw``, tt, sustained workload, run
release_2_0). Release 2.1 aims at 14.5 mW with every other target held. The
layouts below are trials from the release 2.0 placement, which a rebuild at
eight threads gives unchanged, with the full flow after it: tree, repair,
global and detailed routing, the balance on the extracted wires, repair and
finish. Power is the sign-off command's own figure, from
``signoff run signoff/sector_logic.toml --only power`` on each trial, which
runs the workload on the trial's routed netlist with its extraction.

Measurement of release 2.0
--------------------------

make clock-breakdown splits ``clock_power_mw`` by the instances of the sign-off
clock group (power/instances.tsv, power/clocks.log), walked from the clock
ports through the routed DEF. A gate cell's internal power counts where its
clock comes from, its output switching in its own tree, and switching is
split by the extracted wire capacitance (tt) against the Liberty capacitance
of the loads. Each gate's enable duty is the density of its GCLK pin over
that of its CLK pin in the sign-off activity. On the 2.0 layout (the build
folder's sign-off run of final.def 3289711e, whose figures equal run
release_2_0's)::

    section                             cells  internal    wires    sinks  tree in    total
    trunk                                  90     0.680    0.684    0.010    0.136    1.511
    distribution                          408     2.138    2.152    0.079    0.775    5.144
    ring                                   22     0.026    0.061    0.017    0.033    0.137
    free gates' trees                     224     0.361    0.367    0.258    0.286    1.272
    bank gates' trees                    2381     3.087    3.843    1.715    2.382   11.027
    memory gates' trees                    88     0.065    0.101    0.007    0.059    0.232
    of all sections: balance cells       1051     1.000    0.112    0.000    1.208    2.320
    by kind: cell internal and leakage 6.356 mW, clock wires 7.206 mW,
    register and memory clock pins 2.087 mW, tree cell inputs 3.672 mW

The root gate is open in 99.8% of the cycles. Of the other 122 gates, 59
(bank gates and the free input gates) are open in about 40%, 24 memory and
capture gates in 11 to 17%, and 38 (configuration masks, ring data, the
command register) never on this workload. The trees of the 40% gates hold
11.2 mW, the distribution below the root gate 5.1 mW. The sinks' own pins
are 2.1 mW. The rest is the tree: 3.7 mW of it is the input capacitance of
tree cells, 24 pF of it in inverters of sizes 4 to 16 (clkinv_16 and inv_16
take 34 to 38 fF each), and 1,031 leaves of about ten pins each drive the
registers. Of the distribution's 300 buffers, 184 serve one gate or none.

Levers and trials
-----------------

================ ============================================================ ========== ============ ========== ==================
Trial            Change (each on the one above it unless said)                Clock mW   Balance      Skew ss    Setup / hold ns
                                                                                         cells        (check)
================ ============================================================ ========== ============ ========== ==================
release 2.0      builder with any buffer or inverter, sink slew 0.15 ns       19.32      1,051        0.354      +0.410 / +0.105
A                trees below the gates first, each padded below its gate to   stopped    1,224 pads   1.807 at   diverged at
                 the longest, then the distribution and trunk                              the tree     global route
B                2.0 flow, clock cells only, sink slew 0.19 ns at ss          16.73      805          not run    +0.157 / +0.078
C1               B with a double-spacing rule on every clock net above        stopped    n/a          n/a        5,489 routing
                 the leaves, and the gate-level balance                                                          violations
C2               B with the gate-level balance before the leaves              16.30      138 + 231    0.325      +0.231 / +0.088
D                C2 with the builder's chains above single gates moved        16.41      166 + 342    not run    +0.109 / +0.107
                 below them (44 chains, 63 cells)
E                D with leaf cells of at most size 8                          not routed n/a          n/a        n/a
G                C2 with the root gate at the median of its gates             16.84      111 + 166    not run    +0.113 / +0.112
================ ============================================================ ========== ============ ========== ==================

Slack is the finish stage's at ss (setup) and ff (hold) in func. Skew is
make check-skew's at ss; for C2 it is 0.325, 0.236 and 0.213 ns at ss, tt and
ff. Balance cells are those below gates plus those at the leaves.

A, balance by construction. The trees below the 122 gates were built first
(clock_tree_synthesis -clk_nets on the gate outputs), measured on the
placement estimate, and each bank and memory gate was padded below its output
to the longest tree (u_window_lookup.u_best_gate, 2.0 ns at ss), then to the
latest arrival once the distribution was built; the trunk came last. The
distribution below the root gate had 198 buffers against 300 in 2.0 and the
trunk 69. But the builder and the timer
disagreed: inside the session the gates converged to 0.2 ns, while the timer
on the written layout read the gates' means over 6.50 to 7.29 ns and the root
gate's own registers at 5.70 ns, 1.81 ns of skew, and the builder's report
gave 1.57 ns. Padding the free input gates as well failed the hit strobe's
gating checks by 1.9 ns, since their budget counts from the registers' mean
arrival. The repair after the tree added 3,932 hold buffers, and the repair
at global route, starting from -2.06 ns, had inserted 48,252 buffers when it
was stopped. The scripts are in clock_trial_a.patch.

B, the tree's own cells and leaves. The builder took buf_12, inv_16 and the
like in 2.0. With the library's clock buffers and inverters only, and the
sink slew limit at ss raised from 0.15 to 0.19 ns (derived from the 150 ps
limit at tt in the specification), the tree has 1,144 cells against 2,032
and 603 leaves of about 17 pins against 1,031 of ten. The worst register clock
pin at tt stayed at 110.5 ps (clocks check of the trial, 110.2 ps in 2.0), and
sign-off clock_skew_ns fell from 0.598 to 0.386 ns. Memory clock pins, which
are not registers, read up to 160 ps at tt against their view's 0.5 ns.

C2, balance at the gates. On B's routed layout, before the balance, the leaf
means spread over 0.93 ns, but inside each gate's tree the spread of the
leaf means had a median of 8 ps (timer on the extraction of B's route
stage): the spread lies between the gates. The balance now first gives each
gate whose leaves are all early a chain at its output, short of the target by
up to one cell, and the leaves take the rest. From B's routed layout it added
138 cells below 97 gates and 231 at leaves, against 805 at leaves, for the
same final spread of leaf means (6.385 to 6.708 ns against 6.384 to 6.710).

C1, a double-spacing rule on the clock nets above the leaves, was meant to
cut their coupling capacitance. Detailed routing left 5,489 violations after
nine rounds, and the run was stopped.

D moved the builder's chains above single gates below them
(clock_trial_d.patch). The distribution fell from 4.51 to 4.25 mW, but the
moved cells drove other loads, the leaves spread more inside the gates, and
the leaf balance grew from 231 to 342 cells: 0.12 mW lost.

E limited the leaf cells to size 8 or less. At the tree stage it built 1,831
cells and 1,241 leaves against 1,142 and 697, so it was not routed.

G placed the root gate at the median of its gates (x 152 um in the west
band, against 1,016 um in the column channel) to shorten the distribution
(clock_trial_g.patch). Its wire fell from 2.05 to 1.78 mW, but the gates
near the root arrived early and the builder delayed them in the
distribution, which grew from 216 to 361 buffers and from 4.51 to 4.85 mW;
the trunk grew too. It repeats the release 1.0 trial of the root at the
sinks' centre, shorter on the placement and worse once routed, now by power
as well as by skew. A trial F (G with D's chains) was stopped in its repair
on the routed database once D and G had each lost.

Result
------

Release 2.1 takes C2: clock cells and the derived slew limit in the tree, and
the balance at the gates and then the leaves. Built from the sources at eight
threads, its final DEF equals C2's (sha256 7529e257). The breakdown of C2::

    section                             cells  internal    wires    sinks  tree in    total
    trunk                                  74     0.434    0.749    0.010    0.103    1.296
    distribution                          324     1.876    2.047    0.080    0.503    4.506
    ring                                   16     0.035    0.057    0.017    0.012    0.121
    free gates' trees                      67     0.133    0.285    0.258    0.234    0.911
    bank gates' trees                    1095     2.574    3.422    1.714    1.541    9.252
    memory gates' trees                    63     0.044    0.108    0.007    0.051    0.210

The clock network takes 16.30 mW, 15.7% below release 2.0, and misses the
goal of 14.5 mW by 1.80 mW. The goal is listed in signoff/pending. What is
left is set by the floorplan and the placement rather than by the tree: the
distribution to 108 gates spread over the die switches in every cycle
(4.5 mW), and the trees of the 59 gates open in 40% of cycles (9.3 mW) reach
registers spread over up to 4.5 mm (u_window_lookup.u_best_gate) by a
placement that does not group them by gate. Splitting such gates by region
(review finding CP-4) was not tried. A placement that groups each gate's
registers, and smaller clock gate cells than sdlclkp_4 (0.5 mW of internal
power in the distribution), are open.
