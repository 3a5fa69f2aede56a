Run R9: one reference for the top's port delays
===============================================

Run R8 signed off with a worst hold of +8.7 ps at the top, while our flat
check of both levels read +0.9 ps at FF on ``scan_out[0]``. That path lies
wholly inside the top: the scan flop ``u_core_delay.rst_q_n`` drives the
output through one buffer, against a minimum output delay of 0. The port
delays count from the register nearest the mean clock arrival (sign-off's
``at_mean_arrival``), so the figure depends on which register each session
takes. We compared the same path in three sessions on the R8 database, all at
FF in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - ``u_core_delay.rst_q_n`` to ``scan_out[0]``
     - flat check, both levels
     - top alone, SDC before parasitics
     - top alone, parasitics first
   * - reference register
     - ``u_slice2/...entries[125]``
     - ``g_schema[0].u_port.row[0]``
     - ``u_merge...entries[1][15]``
   * - mean the register stands for (ps)
     - all 16,000 registers of both levels
     - top's 1,468, without parasitics
     - top's 1,468, 242.5
   * - launch clock, early (ps)
     - 221.3
     - 221.3
     - 221.3
   * - reference clock, late (ps)
     - 273.5
     - 249.3
     - 257.9
   * - common path credit (ps)
     - -2.7
     - -24.8
     - -17.9
   * - data at the port (ps)
     - 279.6
     - 279.6
     - 279.6
   * - hold slack (ps)
     - +0.9
     - +47.1
     - +31.7

Three things moved the reference. The flat check took the mean over every
register it saw, and the slices' registers are clocked about 30 ps later than
the top's. The hand-off constraints, the Liberty views and the sessions of our
own port tables read the SDC before the parasitics, so the mean was taken on an
unannotated tree. And the top flow read each mode once for all corners, where
``at_mean_arrival`` takes the one register that is nearest the mean at every
corner together, not the one that sign-off takes at each corner alone. The
last cost up to 2 ps at FF (the AXI inputs read +8.7 ps in the flow and
+6.8 ps in a session of FF alone). Besides the arrival of the reference, each
register shares a different length of the tree with the port registers, so the
common path credit changes with it.

The reference is now stated once: the port delays count from the mean clock
arrival at the top's own registers, at the register that a session of the top
alone, with the slices by their views and the parasitics read first, takes at
that corner. That is how sign-off reads the SDC. The top's flow stages after
the tree read the clocks of each mode alone, find each corner's register, and
then read each mode once per corner with that register named
(``port_reference``). The flat check, the hand-off constraints, the port
reference table and the per-instance flat reports take the same registers from
a session of one corner each. The Liberty views count from the ``clk`` pin and
are independent of the reference. Integration counts from the mean itself,
which ``port_reference.csv`` gives for every mode and corner.

Before and after
----------------

Worst slack at the top's ports by group, setup / hold in ps, from the flat
check of both levels (``make check-flat``). Before is the flat check as it
stood on R8, and after is run R9 with the slices of S13. The reset group has
no hold check in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - group, before (R8)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - stream inputs
     - 217.5 / 38.3
     - 385.4 / 24.9
     - 5511.5 / 38.3
     - 5679.4 / 24.9
   * - stream outputs
     - 310.0 / 136.5
     - 478.2 / 57.0
     - 5604.0 / 136.5
     - 5772.2 / 57.0
   * - AXI
     - 633.4 / 22.2
     - 823.9 / 6.8
     - 1480.0 / 22.2
     - 1706.5 / 6.8
   * - scan
     - 221.1 / 27.4
     - 415.7 / 0.9
     - 5515.1 / 27.4
     - 5709.7 / 0.9
   * - resets
     - 1034.3 / none
     - 1099.7 / none
     - 1480.0 / 30.0
     - 1706.5 / 13.1

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - group, after (R9)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - stream inputs
     - 189.8 / 37.9
     - 394.2 / 12.2
     - 5483.8 / 37.9
     - 5688.2 / 12.2
   * - stream outputs
     - 367.4 / 177.7
     - 487.5 / 89.5
     - 5661.4 / 177.7
     - 5781.5 / 89.5
   * - AXI
     - 632.9 / 38.6
     - 823.9 / 15.0
     - 1472.0 / 38.6
     - 1703.1 / 15.0
   * - scan
     - 182.7 / 28.0
     - 400.7 / 12.4
     - 5476.7 / 28.0
     - 5694.7 / 12.4
   * - resets
     - 1034.5 / none
     - 1099.8 / none
     - 1472.0 / 28.4
     - 1703.1 / 12.3

Every port now holds the flow's hold margin of 10 ps in the flat figure, and
the flat figures equal those of a session of the top alone to the tenth of a
ps. The stream inputs read less hold at FF than before only because the old
flat reference sat later. Their setup at SS fell by 28 ps, where the ECO added
hold buffers on the ingress bus against the FF register, and it keeps 190 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R8
     - R9
   * - top flow after the ECO, setup / hold (ps)
     - 155.2 / 8.7
     - 121.4 / 9.9
   * - sign-off timing of the ECO database, setup / hold (ps)
     - 207.7 / 8.7
     - 189.8 / 9.6
   * - flat check, setup / hold (ps)
     - 37.8 / 0.9
     - 37.8 / 9.9
   * - slice port budgets, worst margin (ps)
     - 8.7
     - 8.9
   * - ECO, cells added, resized or moved
     - 142
     - 153

Sign-off chose other registers near the same mean than our sessions did (at
FF ``u_merge.g_queue[1].u_fifo.entries[1][10]`` where we took
``entries[1][5]``), because it extracts the parasitics itself. Timed from its
registers in our own session, every port group moved by at most 0.6 ps. Sign-off
read the top's worst hold as +9.6 ps, inside the design and not at a port.

What was not checked: the registers are taken again at every stage, so a stage
that moves the tree can take another register than the next stage does. Only
the final database was compared with sign-off.
