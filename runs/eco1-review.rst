Review of the ECO 1 plan
========================

Before the RTL patch, the plan of ECO 1 (doc/eco1.rst, as first committed)
was reviewed against the requirements and the plan and specification of
release 1.1 alone, with cases worked through cycle by cycle. The review read
no RTL, bench or layout. It found twelve faults, three of them high; each is
a row of the design review's section "Review of ECO 1" (E1 to E12), with what
was done and what covers it.

================ ====== =========================================================
severity         faults what changed
================ ====== =========================================================
high             3      clock taken only from registers that share it, with
                        new leaf buffers where no leaf has room (E1); both
                        events loaded on every edge and reset (E2); signals
                        only through non-inverting buffers, scan enable from
                        the chain (E3)
medium           7      cone copy figures given from the layout (E4), placement
                        by unit (E5), asynchronous reset through the
                        synchronizer (E6), splice rules (E7), repair targets
                        (E8), the read-then-clear gap documented (E9), tests
                        and configuration (E10)
low              2      counting rules in numbers (E11), register counts (E12)
================ ====== =========================================================

E2 and E6 were already so in the RTL patch, which the review did not see; the
plan's wording was fixed. E9 was not changed: the registers are specified as
"read, write clears", and the interface specification says how software reads
the count of one view exactly. The checks that the review worked through and
found sound (the flag through the FIFO, skid and output register under any
back-pressure, GAIN 0 to 31, the 41-bit accumulator range, the counter table,
the voxel port's budgets and latency, resets at their minimum lengths) are not
repeated here.

What the review could not settle, the runs did: the first layout run put 25
sinks on one clock leaf (E1) and missed hold by a hair on ``frow_ready`` (E4),
both recorded in "ECO 1 on the layout of release 1.1".
