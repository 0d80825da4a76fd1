route-11: the first layout at 800 ps
====================================

route-11 is the first layout of the 1.25 GHz grade: commit 0871ef7 (the MFAS
select tree, synthesis and every layout stage at 800 ps, the word parity group
planned at +10 ps), on release 1.0's floorplan and outline. ``make final``
took about three minutes from the netlist to GDS on eight threads.

The flow's final report read -5.8 ps at SS at 800 ps, and sign-off's slack
check under ``signoff/dfr_1g25.toml`` (``--only slack,electrical,clocks``)
found one failing endpoint::

  FAIL  slack        35 of 36 items passed, 157 s
          fail setup/func/SS: -0.003215 ns (at least 0), scan_in[15] to
          u_apb_bridge.req_address[0]$_DFF_P_/SI; 1 of 26467 endpoints miss, by 0.003215 ns in all

Every register path had 90 ps or more at 800 ps (counter loop +90.9 ps,
history readout +96.6 ps, the aligner's MFAS select +97.9 ps), and the own
session found no endpoint other than this one within 60 ps. The aligner,
which failed by 13.5 ps on route-10 at this period, gained about 110 ps from
the select tree and from closing at 800 ps.

The failing path runs from the ``scan_in[15]`` pin on the south edge 88 um up
to the APB chain's first flop. Its budget was the west edge's 355 ps on
``clk_core``, and the flop is on ``pclk``, so only the one-period bound
between the clocks applied: 800 ps less the reference register's 304 ps and
the 355 ps left 127 ps for two inverters, a 34 ps hold buffer that the
shift-mode ECO needs on this pin, the wire and the setup::

  point 672.93 input port scan_in[15]
  point 715.21 output INVx8_ASAP7_75t_SL rebuffer7481/Y
  point 738.60 output INVx11_ASAP7_75t_SL rebuffer7482/Y
  point 780.17 output BUFx2_ASAP7_75t_R hold17459/Y
  point 780.22 input SDFHx1_ASAP7_75t_L u_apb_bridge.req_address[0]$_DFF_P_/SI

Every flop of chain 15 is on ``pclk``, and the port carries nothing in the
functional mode, so the fix is in the constraints (review finding T6, commit
cc43662): ``scan_in[15]`` and ``scan_out[15]`` now carry the APB ports' 4 ns
on ``pclk`` in the functional mode, and the crossing entry that excused
``scan_out[15]`` went with the crossing. The other chains keep 355 ps on
``clk_core``.

Other figures of route-11: hold at FF +11.3 ps (functional) and +3.8 ps
(shift), at TT +22.0 and +12.3 ps; hold buffers 7.69%, SLVT 6.45%, 66,109
cells. The word parity group reached none of its +10 ps (route-12 below).
