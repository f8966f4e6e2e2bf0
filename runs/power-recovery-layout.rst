Power recovery layout
=====================

Release 1.5 takes at least 10% off sign-off's power of release 1.4 on the same
workload (the design bench's ``workload`` run on the final netlist with
parasitics, typical corner, ``func``): at most 43.5 mW in ``gudgeon`` (8.5 ns)
and 48.5 mW in ``gudgeon_133`` (7.5 ns), against 48.38 and 53.89 mW. The
changes are those of the record "Power of release 1.4", by its IDs: P1 (filter
lanes skip a zero tap), P8 (kernel and row reads left out where the taps are
known zero), P11 (only the filtered row buffer is read) and P10 (the clock
tree). The gating of registers that another branch began (P2 to P7, P9) is not
in the release (design review, "Review of the power plan", P-R1 and P-R6).

Every layout below is the project's flow at 7.5 ns, one layout for both
grades in the 1.1 outline. Power is sign-off's own (``signoff run ...
--only power``, which extracts the layout and runs the workload on its
netlist), on the working build of the commit named.

Runs
----

=========================== ========== ======== ======== ======== ======== =====================================
run                         commit     power    power    clock    macros   what changed
                                       8.5 ns   7.5 ns   8.5 ns   8.5 ns
=========================== ========== ======== ======== ======== ======== =====================================
release 1.4                 17f993b    48.38    53.89    11.22    6.71     (release run, ``gudgeon_eco2``)
1: zero taps, kernel reads  d4f06bd    45.90             11.19    5.65     P1 and the kernel part of P8; the
                                                                           RTL ran with a reset on two flags
                                                                           that the commit then dropped
tree experiment A           d4f06bd    not run                             leaves of buf_2 and buf_4 only:
                                                                           2,871 clock buffers at the tree
                                                                           stage against 2,058; dropped
tree experiment B           d4f06bd    not run                             ``-max_sink_slew 0.22``: the same
                                                                           tree, cell for cell; dropped
tree experiment C           d4f06bd    43.48             8.85     5.65     leaves aim at 160 ps, limit 200 ps:
                                                                           kept as P10
2: row reads, P11           e1d20ba    44.18             11.09    4.28     the row part of P8 and P11
3: tree for power           d468637    41.84    46.67    (below)           P10 and the spare stage that tests
                                                                           a group's whole block
=========================== ========== ======== ======== ======== ======== =====================================

Run 1 ran before the commit: its RTL held the two flags that track a kernel
read left out (``skip_latest``, ``dout_zero``) under ``rst_n``; the reset
bench's RTL checks showed that this loses the SRAM's output across a reset,
and the commit takes the reset off. The two flags do not move the power.

What the runs showed
--------------------

Run 1. The lanes now load 114,304 of the workload's 262,144 products, since
the kernel is zero from h[128] on, and the kernel SRAM went from 1.32 to
0.27 mW: the filter's registers from 4.50 to 3.05 mW. The zero map added 512
flops, which draw almost nothing behind their gates. The clock tree gained
leaves for them (1,550 against 1,175 leaf buffers), and its power hardly moved.

Tree experiments. The tree step's own report (LPN-0154) said that its leaves
aimed at a slew of 92.5 ps at the registers, the libraries' pace, so it drove
most clusters of eight with buf_4 and buf_8 and some with buf_16 (leaf
buf_8: 4.4 uW internal each against 1.6 for buf_4 in 1.4's power report).
Restricting the cells to buf_2, buf_4 and buf_8 (A) made smaller clusters and
more of them. A looser limit at the sinks alone (B) changed nothing, since
the aim, not the limit, bound. An aim of 160 ps at the slow corner with a
limit of 200 ps (C) built the leaves mostly of buf_2 and inv_2: 1,988 clock
cells, latency 1.61 to 1.72 ns (1.73 to 1.82 before), and the clock tree's
power fell from 11.19 to 8.85 mW at 8.5 ns. The registers' power, which a
slower clock edge could raise, fell by 0.17 mW. On that layout sign-off's
slack, electrical and clock checks passed at 7.5 ns (``gudgeon_133``): setup
+0.371 ns, hold +0.111 ns fast, clock slew 106 ps at typical against the limit
of 150 ps, skew 0.171 ns.

Run 2. Leaving out row reads whose four lanes meet known-zero taps, and
reading only the buffer being filtered, took the row buffers from 0.60 and
0.93 mW to 0.08 mW each.

Run 3. With the tree of experiment C on the RTL of run 2, power came to 41.84
and 46.67 mW, 13.5% and 13.4% under release 1.4, both goals met. The worst
setup slack of the flow's own extraction at 7.5 ns fell to +0.201 ns.

Release 1.5's layout
--------------------

The layout of the release (RTL of a77c62b, flow of d468637; built on the
working build of beffa56) adds the review's fixes to run 3. Its whole sign-off
(``make -k -j2 signoff SIGNOFF_ARGS=--record``) passed in both grades with the
power goals evaluated, and wrote runs/signoff.csv. The tables come from
``make power-table`` (``scripts/power_breakdown.py``) on those two sign-off
folders, and 1.4's from the record "Power of release 1.4".

============================ =============== =============== =============== ===============
figure                       1.4, 8.5 ns     1.5, 8.5 ns     1.4, 7.5 ns     1.5, 7.5 ns
============================ =============== =============== =============== ===============
power (mW)                   48.38           41.64 (−13.9%)  53.89           46.45 (−13.8%)
workload energy (nJ)         143,619         123,601 (86.1%) 144,317         124,372 (86.2%)
workload time (ns)           2,968,380       2,968,380       2,677,746       2,677,746
clock (sign-off's group)     11.22           8.65            12.60           9.73
sequential                   23.66           21.81           26.46           24.40
combinational                6.80            6.90            7.55            7.67
macros                       6.71            4.28            7.29            4.65
setup slack (ns)             +1.351          +1.296          +0.351          +0.296
hold slack (ns, fast)        +0.105          +0.110          +0.105          +0.110
============================ =============== =============== =============== ===============

By group (mW at 8.5 ns, 1.4 → 1.5): clock tree buffers 10.83 → 8.23 (1,822 →
1,987 cells), clock gates 0.39 → 0.43 (146 → 179), registers 23.51 → 21.66
(9,368 → 9,902), combinational logic 5.73 → 5.76, repair buffers 1.07 → 1.14
(8,195 → 8,138), SRAMs 6.71 → 4.28. At 7.5 ns: clock tree buffers 12.16 →
9.25, registers 26.29 → 24.23, SRAMs 7.29 → 4.65.

By unit (mW at 8.5 ns, 1.4 → 1.5): the filter 8.28 → 5.87 (its registers 5.48
→ 3.81), the SRAMs with their wrappers 8.23 → 5.67, the gather 25.84 → 24.73,
the intake with the math unit 2.84 → 2.60, the ring with the register file
1.02 → 1.01, top level and other (the upper clock tree among them) 2.18 →
1.77. The gather's share falls only with the clock tree's leaves; none of its
logic changed.

Other figures of the layout (1.4 → 1.5): 55,266 → 57,603 synthesized cells
(logic cells 53,741 → 55,909), 65,390 → 67,431 placed, cell area 1,126,194 →
1,169,571 um², wire 3,089,000 → 3,199,509 um, clock latency 1.564 → 1.836 ns,
clock skew 0.155 → 0.193 ns, port skew 0.082 → 0.100 ns (limit 0.5), clock
slew 64.3 → 106.9 ps at typical (limit 150), static drop 0.163% → 0.108% and
0.185% → 0.122%. The own fill timing check at 7.5 ns: setup +0.266 ns in
``func`` and +1.379 ns in ``shift`` with the fill, hold +0.113 ns at fast. The
filter's synthesis (``make cell-counts``, units kept) went from 10,027 cells
and 159,004 um² at 9c16fbf to 12,333 cells and 203,915 um²: the zero map and
its read.

Repair
------

Repair buffers draw 1.14 mW of the 41.64 (1.07 in 1.4). Their mix changed:
rebuffers 6,111 (0.68 mW) against 5,777 (0.63 mW), hold buffers 1,137 (0.13
mW) against 1,674 (0.10 mW), fanout buffers 678 against 530, port buffers 178
as before, slew buffers 34 against 36 (record "Power of release 1.4" for 1.4's
counts). The cause of the shift was not looked into. No pass was made to
trade repair buffers for sizing or placement, and the highest-activity nets
were not given a rule of their own: both are left open.

Tried and dropped
-----------------

- Leaves of buf_2 and buf_4 only (tree experiment A): more clusters and more
  cells.
- A looser sink slew limit alone (tree experiment B): no effect.
- The gating branch's register gates (P2 to P7, P9; about 3 mW by that
  branch's estimate): built and checked on a branch, not taken into the
  release (design review P-R1, P-R6).
