=====================================
Trial-8: delay-optimal gate mapping
=====================================

Trial-7 (commit ceb4680) placed at -112.1 ps on ``clk_root`` with TNS
-7.4 ns, worse than trial-6, although the RTL had been split further. The
worst placed path was a detector accumulator, 30 cells deep from the
``term_first`` register to the top bit:

::

    u_detector.term_first_reg/QN          75.1
    _108204_/Y (OR3x1)                   180.5
    _108205_/Y (MAJx2)                   212.0
    ... 26 OA211, OA31, OR2 and AND cells ...
    u_detector.real_accumulator[37]_reg/D 946.4   slack -112.1

That is a carry chain, not the Kogge-Stone adder that synthesis maps the
38-bit add to. Yosys's default ABC script maps for area once its own
wire-free estimate meets the target, and the netlist it gave was the same
byte for byte at targets of 450, 550 and 650 ps and with no target. The
synthesized netlist already missed the period in OpenSTA with ideal wires:

.. list-table:: Synthesized netlist, SS, ideal clocks and wires
   :header-rows: 1

   * - ABC script
     - Cells
     - Area um2
     - WNS ps
     - Accumulator path ps
   * - default (``&nf``), any target
     - 87,913
     - 17,800
     - -66.8
     - 875.6 (30 cells)
   * - ``strash; dch; map -D 700``
     - 95,665
     - 18,100
     - +96.4
     - 716.8
   * - ``strash; dch; map``
     - 107,732
     - 19,300
     - +175.1
     - 608.5 (19 cells)

Synthesis now uses the delay-optimal ``map``, which keeps the margin that
wires, the tree and OCV take later, for 22% more cells than the default
script and 8% more area. The count is further from the plan's 50,000 (see
R12 in the design review).

The second global placement is also timing-driven now. On the trial-7 netlist
it reached -116 ps at global placement, before any repair. On the new netlist
it diverged (GPL-0307) with the default step bound and passed with
``-max_phi_coef 1.03``.
