Top flow with the slice port budgets, R6
========================================

The slice constraints give every slice port a share of the period outside the
slice, and the slice is closed against those shares alone. The top's flow,
however, times each slice through its Liberty view, which holds the slice's
real inside delays. A top path into a slice could therefore take more than its
share and still show positive slack in the flow, since the slice's own inside
margin paid for it. Flat timing of slice run S11 with top run R5 found exactly
that at ``u_slice3/rst_n``: the top took 705.4 ps of a 705.6 ps share, while
the flow and sign-off saw 252.9 ps of slack on the same path.

Cause
-----

The top's core reset leaves one register, ``u_core_delay.rst_q_n`` behind the
two-flop synchronizer, and reaches every top register with a synchronous reset
and the ``rst_n`` pins of all four slices on one net. Synthesis merged the
test-mode leg of ``reset_delay`` into an OA222, and repair buffered the net for
slew alone, as a chain of ``load_slew`` buffers that visits the top's reset
loads one group after the other. ``u_slice0`` hangs three buffers down that
chain and ``u_slice3`` eight. The source register is also among the latest
clocked at the top (426.7 ps at SS against a mean of 402.9 ps). The flat path
of R5, func SS::

  426.7  u_core_delay.rst_q_n$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
  533.7  u_core_delay.rst_q_n$_DFF_P_/QN
  618.2  _05733_/Y (OA222x2_ASAP7_75t_L)
  671.7 ... 1090.9  load_slew12613 ... load_slew12617, 8 buffers
  1133.9 u_slice3/hold2960/Y, first cell inside the slice
         budget margin 0.2 ps, path slack 252.9 ps

The same tree put ``u_slice2/rst_n`` at 9.8 ps. Nothing else in the top's
flow guarded an input budget of the slice. The output hold budget was guarded
only in the ECO, by padding top capture registers against the slices' mean.

Fix
---

A constraint file for the flow alone (``constraints/salado_mv.budgets.sdc``)
now puts every budget of the slice constraints at the four slice pins. It runs
the slice's SDC of the same mode with the delay commands only recording their
values, so it follows any change to the slice budgets. Each slice input gets
an output delay at its pin and each slice output an input delay, both against
the mean register arrival (``at_mean_arrival clk``), so that placement, repair
and the ECO all work to the shares. Input requirements carry a 15 ps guard for
the gap between the top's register mean and each slice's own and for the wire
inside the slice up to its first cell. Every top stage from global placement
on reads it after the sign-off SDC of each mode. Sign-off does not read it.

At a slice input the delay takes the place of the view's own check (the timer
says so once for each pin and side), which is intended because the slice is
signed off against the same budget. The reference register's clock path
carries the 5% derate, so a requirement counts from its early or late arrival,
whichever is worse. At the outputs the timer credits no common clock path, so
the output hold requirement lies about 25 ps beyond the true one at SS.

R6 repeated R5 from the floorplan with this file, on the same netlist and
slice views (S11), and took three minutes. Behind the tree, before its repair,
the flow read:

::

  before repair
  scene           setup_wns    setup_tns     hold_wns     hold_tns
  SS                    1.7          0.0        -46.5      -5751.8
  FF                  277.0          0.0        -25.0      -1309.9

Repair sized the reset tree up (six buffers, two of them BUFx6f, on the path
to ``u_slice3``) and padded the slice output paths to the top's capture
registers at that stage, rather than in the ECO. On R6 the worst path to
``u_slice3/rst_n`` starts at the synchronizer's second stage and passes the
bypass cell and the OA222. The merged gate has a third term of its two data
inputs alone (C1 and C2), which case analysis on ``test_mode`` leaves open, so
the timer also times this leg. It meets the budget with 170.9 ps in the flow.
The ECO's budget padding then found nothing to do (worst margin 37.8 ps before
it, against 155 buffers on R5).

::

  slice budget after the ECO: worst margin 37.8 ps at g_schema[1].u_port.row[3]$_DFF_P_/D
    (SS, through u_slice1/sch_req_row[3])
  ECO: setup 144.9 to 144.9 ps, hold -2.8 to 10.0 ps

Results
-------

Flat timing of S11 with R6 (``make check-flat CHECKS=build/checks_budgets
CHECK_TOP=build/top_budgets``):

::

  PASS flat timing: setup WNS 37.8 ps (func SS), hold WNS 8.1 ps (func FF), func and shift at SS and FF
  PASS port budgets: every port budget of 4 instances holds, worst margin 8.3 ps

  worst budget margin (ps)
  instance     func_SS   func_FF  shift_SS  shift_FF     worst  where
  u_slice0        44.2       8.3      44.2       8.3       8.3  func_FF
  u_slice1        47.0      10.5      47.0      10.5      10.5  func_FF
  u_slice2        44.4      10.2      44.4      10.2      10.2  func_FF
  u_slice3        40.5       9.4      40.5       9.4       9.4  func_FF

The worst budget margin of each instance, against R5 (ps). The R5 figures
were read from the port tables of its flat run, whose summary gave one figure
per instance.

.. list-table::
   :header-rows: 1

   * - instance
     - mode
     - SS, R5
     - SS, R6
     - FF, R5
     - FF, R6
   * - ``u_slice0``
     - func
     - 16.4
     - 44.2
     - 11.1
     - 8.3
   * - ``u_slice0``
     - shift
     - 16.4
     - 44.2
     - 11.1
     - 8.3
   * - ``u_slice1``
     - func
     - 14.8
     - 47.0
     - 12.8
     - 10.5
   * - ``u_slice1``
     - shift
     - 14.8
     - 47.0
     - 12.8
     - 10.5
   * - ``u_slice2``
     - func
     - 9.8
     - 44.4
     - 6.0
     - 10.2
   * - ``u_slice2``
     - shift
     - 22.5
     - 44.4
     - 6.0
     - 10.2
   * - ``u_slice3``
     - func
     - 0.2
     - 40.5
     - 10.2
     - 9.4
   * - ``u_slice3``
     - shift
     - 26.3
     - 40.5
     - 10.2
     - 9.4

``u_slice3/rst_n`` now has 178.2 ps of setup margin at SS, and no reset pin of
a slice has less than 178 ps. The worst margins of R6 are all input hold
margins of ``sch_rsp_data`` at FF, 8.3 to 10.5 ps. These were 6.0 to 12.8 ps on
R5, where nothing guarded them, and the flow now holds them to its own
requirement. That requirement reaches the flat figure reduced, because at FF
the common clock path with the copy's output register gives back more than the
derate took, and the slices' register mean lies about 10 ps after the top's.
The shift figures equal the func figures wherever a func path binds, because
the shift budgets are far looser and the same hold paths bind in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 ECO
     - R6 ECO
   * - flow setup, SS (ps)
     - +137.9
     - +144.9
   * - flow hold (ps)
     - +2.1
     - +10.0
   * - sign-off setup, SS (ps)
     - +131.2
     - +167.4
   * - sign-off hold, FF (ps)
     - +9.6
     - +8.0
   * - flat setup, func SS (ps)
     - +37.8
     - +37.8
   * - flat hold, func FF (ps)
     - +8.5
     - +8.1
   * - worst budget margin (ps)
     - +0.2
     - +8.3
   * - cells
     - 9,613
     - 9,706
   * - cell area (um2)
     - 1,364.4
     - 1,371.2
   * - latest clock sink at SS (ps)
     - 453.0
     - 450.2
   * - skew at SS (ps)
     - 53.3
     - 48.1

The sign-off figures of R6 come from ``signoff run signoff/salado_mv.toml -D
top_stage=../top_budgets/12_eco --only slack,electrical,clocks``, which passed
all three (36, 13 and 16 items). The table of every port with its budgets and
margins is the document "Salado-MV slice port budgets", written by ``make
budget-table`` from this flat run.

The budget table writer stops on a bad input. Pointed at an empty folder, and
at a copy of the flat folder with one port line damaged (``inptu`` for
``input``), it printed:

::

  FAIL budget table: missing build/checks_budgets/missing/flat/verifier_slice.func.budgets.sdc, ...
  FAIL budget table: build/checks_budgets/damaged/flat/func_FF_ports.txt:120: unparsed line:
    u_slice0   beat_data[149]           inptu     975.7     68.5    705.6    648.1     18.3

Thin hold paths that stand
--------------------------

Slice hold at sign-off (S11) is +2.9 ps at FF, in both modes, on the output port
``scan_out[6]``. The last flop of chain 6 (``u_ports.walker_sch_rsp_data[44]``)
is clocked 13 ps before the mean reference register and drives the port through
one hold buffer and the port buffer. The slice constraints ask every output to
hold 40 ps past the mean edge, plus the 8 ps hold uncertainty, for the top's
capture registers. The next four paths are the ends of chains 7, 1, 5 and 4 at
10.3 to 12.2 ps, and the first path into a register has 31.8 ps. At the top
each slice scan output goes straight to a top scan output port, with no top
register to catch, and the flat check gives ``scan_out[6]`` a hold budget
margin of 86 to 150 ps at the four placements of R6. The figure is met, it
belongs to the signed-off slice, and raising it would mean a new slice run and
sign-off for a budget that the top keeps with room to spare.

Flat hold of S11 with R5 is +8.5 ps at FF on ``s_axil_awaddr[11]`` into
``u_regs.write_address[11]``, a top input port with a zero minimum delay
against the mean ``axi_clk`` arrival. Repair behind the tree padded it with
three hold buffers to the flow's 10 ps margin, and the flat session reads a
few ps less. With R6 the flat figure is +8.1 ps at FF on the top output
``scan_out[0]`` from ``u_dispatch.idle_walkers[0]``, again a port with a zero
minimum delay. The flat session takes the mean over the slices' registers as
well, which lies later than the top's own, so these port paths read a little
less there than in the top's own timing (+10.0 ps). Both are port hold figures
that the top's ECO keeps at its margin and neither is a budget of the slice.

Not checked
-----------

R6 was not taken through a whole sign-off, so ``drc``, ``lvs``, ``ir``,
``crossings``, the function checks and the layout groups were not run on it,
and ``ir`` would still fail as on R5, since the grid is the same. Its ECO used
the flow's own extraction of the final database, not sign-off's as R5 did.
``check-clock``, ``check-slvt``, ``check-channels`` and ``check-scan-top``
passed on R6 (skew 48.1 ps and latest sink 450.2 ps at SS, SLVT 1.9%, widest
channel 8.64 um, 36 chains shifted). The other own checks were not run on it.
The databases under ``build/salado_mv`` are still R5's, and R6's stand in
``build/top_budgets``.

The reset fan-out could also be cut in the RTL, with a copy of the
``reset_delay`` register for each slice beside its pin, but R6 holds every
budget without it, so the RTL is unchanged.
