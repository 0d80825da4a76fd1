grade-01: release 3.0's layout timed at 800 ps
==============================================

Before any change for the 1.25 GHz grade, the routed release 3.0 layout
(route-10, commit be0df19) was timed at 800 ps in two ways: the project's own
session with the flow's extracted parasitics (``scripts/setup_endpoints.tcl``
with ``CLK_CORE_PERIOD=800``, sorted by ``scripts/endpoint_classes.py``, and
``scripts/feedback_paths.tcl`` at SS and FF), and sign-off's slack check under
``signoff/dfr_1g25.toml`` (``--only sdc,slack``, commit 48950ae). The plan in
the specification (section Speed grade) rests on these figures.

Sign-off reads the worst path 7.7 ps better than the own session::

  FAIL  slack        35 of 36 items passed, 159 s
          fail setup/func/SS: -0.005766 ns (at least 0), u_frame_aligner.window_older[293]$_DFF_P_/QN
          to u_frame_aligner.group_mfas[35]$_DFF_P_/D; 5 of 26467 endpoints miss, by 0.01769 ns in all

Its path-delay group also shows ``scan_in[15]`` into the APB chain's first
flop at -3.2 ps, bounded by the one-period limit between ``clk_core`` and
``pclk``. The own session's classes::

  clk_core 800 ps, 6 endpoints at or below 0 ps (of 189 read)
  unit               path         count    worst     total   depth  cell ps  wire ps
  u_frame_aligner    reg->reg         5    -13.5     -47.8  17-17     684.6      8.0
  u_apb_bridge       port->reg        1     -5.1      -5.1   5-5       79.1     38.8

and within 60 ps: 80 aligner search endpoints (worst -13.5), 11 CSR read
(+17.4), 31 history readout (+25.9), 65 slice monitor counter loops (+34.3)
and one macro gate enable (+44.3). The worst path, from the report::

  point 372.12 output SDFHx1_ASAP7_75t_L u_frame_aligner.window_older[293]$_DFF_P_/QN
  point 545.46 output AND4x1_ASAP7_75t_R u_frame_aligner._5646_/Y
  point 672.73 output AND5x1_ASAP7_75t_R u_frame_aligner._5649_/Y
  point 846.57 output AND3x2_ASAP7_75t_R u_frame_aligner._6476_/Y
  point 941.33 output AO332x1_ASAP7_75t_R u_frame_aligner._6882_/Y
  point 1064.61 output AO221x1_ASAP7_75t_L u_frame_aligner._6885_/Y
  point 1064.66 input SDFHx1_ASAP7_75t_L u_frame_aligner.group_mfas[35]$_DFF_P_/D

It is logic, 17 cells of mostly RVT: byte flags, the six-byte pattern, the
four-slice match, the priority chain of the group and the eight-way AND-OR
of the MFAS candidates. ``group_index`` shares all but the last four levels
and has +42.2 ps. The fix is the select tree in ``fas_search`` (commit
1717e49).

The feedback classes at 800 ps (SS setup / FF hold, ps): BIP-8 tag stage to
word parity 52.3 / 21.6, lock offset copies to coarse rotator 54.7 / 10.0,
history compare control to change maps 37.3 / 30.4, macro read to change maps
97.9 / 212.9 (estimate), counters 34.4 / 12.7. The macro gates' enables have
+44.3 ps at SS and +167.7 ps of hold at FF.

The same layout under ``signoff/dfr.toml`` (888.889 ps, the period now from
the SDC variable) gave setup +83.1 ps, equal to release 3.0's sign-off, which
shows that the variable changed nothing at 1.125 GHz.

Not run here: hold at TT and every check other than sdc and slack.
