capture-01: scan capture timed, before and after the capture delay step
=======================================================================

The capture mode (``constraints/capture.sdc``, commit 9b0733a) was timed by
sign-off on both products' layouts as release 5.0 builds them: ``make final``
and ``make m8-final`` at 2602ce1 on this machine, whose synthesis, layout and
final DEFs were rebuilt from the RTL. Each sign-off run had its own
``--out``:

::

  signoff run signoff/dfr_1g25.toml --only slack,constrained,exceptions,sdc --out build/runs/capture-before-4.0
  signoff run signoff/dfr_m8_1g25.toml --only slack,constrained,exceptions,sdc --out build/runs/capture-before-m8

Both passed every item: slack 54 of 54 (func, shift and capture at SS, TT
and FF), and the sdc, constrained and exceptions checks with the capture
mode. Capture setup is 727.0 ps at SS (the raw reset bound), and capture
hold is 6.3 ps (release 4.0) and 4.3 ps (derivative) at FF, on the same
chain links from ``scan_in`` as shift mode's, because the timer keeps the
scan flops' SI arcs with ``scan_en`` at 0.

Class table before the fix
--------------------------

``scripts/capture_paths.tcl`` timed each layout again at SS, TT and FF in
an own session on sign-off's corner parasitics
(``build/runs/capture-before-*/parasitics``), and
``scripts/capture_classes.py`` sorted the hold ends within 50 ps by the
launching and capturing tree, kind and unit. Its register-to-register
slacks equal sign-off's (``access_wdata[30]`` 10.9 ps and
``u_irq_sync.meta`` 13.1 ps at FF in both). Ends between the trees, worst
per class, in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 16 16

   * - Layout, corner
     - Trees' offset
     - Synchronizer first stages
     - Configuration into the core
     - Status into the CSR
   * - release 4.0, SS
     - +7.4
     - 24.1
     - above 50
     - 49.2
   * - release 4.0, TT
     - +12.7
     - 17.0
     - 31.1
     - 31.1
   * - release 4.0, FF
     - +19.7
     - 13.1
     - 10.9
     - 22.2
   * - derivative, SS
     - -4.8
     - 22.4
     - above 50
     - 44.7
   * - derivative, TT
     - -1.1
     - 11.0
     - 30.1
     - 25.8
   * - derivative, FF
     - +5.9
     - 7.4
     - 8.5
     - 17.0

The offset is the ``clk_core`` tree's mean arrival at its flops less the
``pclk`` tree's, behind the scan muxes. Insertion from ``scan_clk``, mean
of the flops (release 4.0 / derivative):

::

  corner   clk_core tree     pclk tree         mux outputs (core, pclk)
  SS       502.4 / 501.8     495.1 / 506.6     246.1 / 254.3, 380.7 / 383.9
  TT       374.4 / 369.7     361.7 / 370.8     178.2 / 181.1, 275.4 / 277.3
  FF       304.9 / 298.8     285.2 / 292.9     140.8 / 141.7, 214.2 / 215.7

No clock-gate enable lies within 50 ps at any corner. Inside one tree,
release 4.0 has the macro pins at 34.2 ps and the reset synchronizers at
24.0 ps or more at FF, and the derivative's reset synchronizers hold 38.2 ps
or more. From sign-off's capture reports, the clock-gate enables hold at
least 74.0 ps (FF, ``u_rx_stage.u_data_gate``) and set up with at least
5.25 ns. The thinnest ends of all in capture are ports and chain links
(4.3 to 7.8 ps at FF), which shift mode holds already.

The worst capture paths between the trees at FF were the access words
(``u_apb_bridge.req_wdata[30]`` into ``u_csr_core.access_wdata[30]``,
10.9 ps, data path 28.7 ps) in release 4.0 and the interrupt level into its
synchronizer (``u_csr_core.irq_level`` into ``u_apb_bridge.u_irq_sync.meta``,
7.4 ps, data path 7.7 ps) in the derivative. The cause is given in the
specification (section Scan capture): the offset is set at SS only, by the
shift step's chain of LVT delay buffers on the ``pclk`` mux's ``scan_clk``
pins, and moves by 11 to 12 ps to FF, while the launch and capture clocks
share no cell after the port. This record first said that no step timed
these paths. That is wrong: the scan flop's D check survives ``scan_en`` at
1, so shift mode times the same ends at the same slacks, and the shift-mode
hold repair had padded 37 of them (derivative 33) to its 10 ps target
(design review, K9). The message of commit 2cbdc33 repeats the error.

The fix, one try
----------------

The capture step (commits 2cbdc33 and 305dca6) runs last in the ECO, at FF
with the capture constraints, and puts a ``BUFx2_ASAP7_75t_L`` on the data
pin of every end between the trees below 25 ps, round by round. On the
working build (``make final`` and ``make m8-final``):

::

  ECO: capture round 1, 71 ends between the trees below 25 ps     (release 4.0)
  ECO: capture round 2, 31 ends between the trees below 25 ps
  ECO: capture round 3, 0 ends between the trees below 25 ps
  ECO: 102 capture delay cells
  ECO: capture round 1, 73 ends between the trees below 25 ps     (derivative)
  ECO: capture round 2, 27 ends between the trees below 25 ps
  ECO: capture round 3, 0 ends between the trees below 25 ps
  ECO: 100 capture delay cells

On sign-off's FF parasitics 64 (release 4.0) and 72 (derivative) of these
ends lay below 25 ps before the step, against the flow's 71 and 73. Sign-off then timed the new layouts (``--only
slack,clocks,electrical``, out ``build/runs/capture-after-4.0`` and
``capture-after-m8``): slack 54 of 54 and electrical 19 of 19 in both. The
class table on sign-off's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16

   * - Layout, corner
     - Synchronizer first stages
     - Configuration into the core
     - Status into the CSR
   * - release 4.0, TT
     - 36.6
     - above 50
     - 35.9
   * - release 4.0, FF
     - 27.2
     - 25.3
     - 25.4
   * - derivative, TT
     - 37.0
     - above 50
     - 40.6
   * - derivative, FF
     - 27.0
     - 26.2
     - 28.6

At SS no end between the trees lies within 50 ps in either layout. The
trees' insertion and offset are unchanged to 0.1 ps, since the step adds no
clock cell.

Worst slack by mode and corner from sign-off's reports (ps; setup and hold,
ports included):

::

  mode/corner check       before-4.0   after-4.0   before-m8   after-m8
  func/SS setup                 73.0        73.0        39.0       39.0
  func/SS hold                  29.2        29.2        32.2       32.2
  func/TT hold                  20.0        20.0        19.7       19.7
  func/FF hold                  11.7        11.8        12.3       12.3
  shift/SS setup               727.0       727.0       725.8      725.8
  shift/SS hold                 12.9        12.9        15.5       15.5
  shift/TT hold                 14.1        14.1        10.7        9.8
  shift/FF hold                  6.3         6.3         4.3        4.3
  capture/SS setup             727.0       727.0       725.8      725.8
  capture/TT hold               14.1        14.1        10.7        9.8
  capture/FF hold                6.3         6.3         4.3        4.3

The worst func and shift figures are unchanged. The derivative's shift
and capture hold at TT moved by 0.9 ps on every port end, because the port
delays took another reference register (``u_payload_stage.pl_data[128]``
in place of ``u_history.change_map[121]``). Padded crossings lose 45 to
51 ps of their 800 ps func bound at SS, and the core reset into
``u_req_sync``'s first stage, which shares a padded pin, falls from 213.8
to 174.6 ps of setup (derivative 230.2 to 187.3 ps); these per-end figures
come from the review (design review, K7). The full figures (insertion,
skew, shares, power, cells, wire) come from the release's rebuild and
sign-off, in ``runs/release-6.0.rst``.

Not done here: no second try was needed, so the trees were not rematched;
the capture step's margin was not swept.
