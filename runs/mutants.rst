Mutants
=======

signoff's mutants check passes at 6 columns with 27 of 30 mutants caught over
all modules and 20 of 20 in control logic; coverage is 99.81% of lines and
98.81% of branches (bench at the commit that adds this record).

Two survivors of the first draw were answered with sharper tests. The lock
counter's reset value (the qualifier setting a few PLL cycles early) is now
caught in every run: the bench bounds the first clk_out edge to 66 to 67 PLL
cycles after LOCK, and the mutant gives 62.55. A core register's read data
updating in every cycle is caught by the ring run, which releases a job header
at a sliding point during a read of JOBS_STARTED. After the column count moved
to 6, the tile's chunk-squash condition survived, because no run stalled the
drain at the right moment; the backpressure run gained a phase of short sink
holds, which squashes chunks three times a tile, and catches it.

Three survivors remain, and no test can catch them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - bit 0 of the lane 0 adder's registered sum stuck at 0 in the leading-zero count
     - the bit matters only when the aligned difference equals 1, which cannot
       happen (a multiple of 4 or 8 at exponent distances 0 and 1, at least 2^25
       beyond). A SAT run of Yosys on wge_fp32_add over four cycles from zero
       found the sum 1 unreachable and the sum 4 reachable. signoff's own proof
       timed out, so it stays a survivor there.
   * - lane 1's release of scale set 1 set early
     - the west column's drains pass one more spine stage, so lane 1 reaches a
       job's last partial one cycle before lane 0 in every job, and set 1 is
       always released by lane 0. Only a bench that drives the lanes apart could
       show it.
   * - bit 54 of an activation word stuck at 1 in the distributor
     - bit 54 lies in activation byte 6, which is unused at 6 columns.

The draw at commit ded28f7 (core readiness registered in the lock qualifier)
leaves the same three survivors, 27 of 30 and 20 of 20. For the first, a
k-induction proof with SymbiYosys, run outside the repository on
wge_fp32_add from a zero start, proved the registered sum never equal to 1 and
failed as it should on the reachable sum 4; a miter of the adder against its
mutant also proved equal outputs. Two weaknesses follow from the other two.
The safe release of scale set 1 rests on the one-cycle lead of lane 1, a fact
of the spine's stages that the specification does not state, so a change of
the drain stages could turn that mutant into a real fault that no run shows.
Bytes 6 and 7 of every activation word are buffered, carried over the spine
and written to the tiles' SRAMs although no tile reads them at 6 columns.
