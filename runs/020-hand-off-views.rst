020 Hand-off views of both revisions, read back
===============================================

Until this run the views carried the flow's single nominal SPEF, and each corner's Liberty was written from it.
The flow's extraction reads slews up to 0.24 ns lower than sign-off's (run 017), so the views now take sign-off's
own extraction at each corner, for the SPEF and for the Liberty written from it. Revision A's is the extraction
that the ECO already times on (``make eco-base``). Revision B's comes from
``signoff run signoff/fap_eco.toml --only parasitics``, which passed in 225 s::

    PASS  parasitics   3 of 3 items passed, 225 s

``make views`` now builds both revisions, revision A's into build/flow/views in 30 s and revision B's into
build/revb/views in 26 s, at four threads. The views were built with the Makefile and flow/views.tcl of commit
025ef22, on revision A's layout of run 018 and revision B's of run 019.

Nominal against sign-off extraction
-----------------------------------

The results port of revision A, timed on the routed database with the functional SDC, once on the flow's nominal
SPEF and once on sign-off's extraction at each corner. Clock-to-output is counted from the clk pin, and setup at
res_ready is the time that res_ready must arrive ahead of a clk edge at its pin, with the 190 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's SPEF, slow / typ / fast
     - sign-off's SPEF, slow / typ / fast
   * - clock-to-output, res_data (ns)
     - 2.759 / 1.777 / 1.205
     - 3.006 / 1.910 / 1.278
   * - clock-to-output, res_valid (ns)
     - 2.486 / 1.625 / 1.126
     - 2.675 / 1.754 / 1.218
   * - setup at res_ready (ns)
     - -0.379 / -0.230 / -0.129
     - -0.478 / -0.318 / -0.206

The old views were therefore 247 ps optimistic on res_data at the slow corner. Later outputs together with an
easier setup at res_ready are what a longer clock insertion gives, but the split between clock and data paths
was not measured.

The read-back
-------------

checks/views_readback.sh reads one views folder back as the chip would, and fails on a missing file, section or
figure and on a line that it cannot parse. It ran on both folders with the revision's database, and passed::

    netlist: 35 ports, 220 bits
    abstract: SIZE 3030 by 2090 um, 220 signal pins, supplies VDD VSS
    Liberty slow_1p08V_125C: 220 pins
    GDS: fap_top spans (0, 0) to (3030, 2090) um
    netlist: 146017 instances of 63 cells, 16 macros
    parasitics: fap_top_slow_1p08V_125C.spef, 87 drivers without parasitics, 0 of them loaded
    abstract: 220 pins of fap_top bound to the wrapper's 220 ports
    views read-back: PASS (build/revb/views)

Revision A's netlist has 145,691 instances, and the rest of its lines are the same. What it read:

- The abstract LEF, with the kit's technology, cell and macro LEFs, and each corner's Liberty of the block, with
  the kit's cell and macro Liberty. The netlist's 220 port bits, the abstract's 220 signal pins and each
  Liberty's 220 pins agree in name and direction, and the abstract has exactly the VDD and VSS supply pins.
- The netlist, linked against the kit's cells and the four SRAM masters (16 macros). Every cell has a timing
  view, and each corner's SPEF annotates every net with a load. The 87 drivers without parasitics drive nothing:
  23 unused AXI inputs (s_axi_araddr[1:0], s_axi_awaddr[1:0], both prot buses, s_axi_wstrb and
  s_axi_wdata[31:23]) and the 32 port-A read-data bits of each lane's two-port spectrum memory, which is read
  through port B.
- A wrapper that instantiates fap_top, written from the netlist's ports, linked against the abstract and the
  Liberty alone. All 220 ports join a pin of the abstract.
- The GDS, through KLayout's Python module. Its only top cell is fap_top, and it spans the abstract's SIZE from
  the origin.
- The results port at each corner, timed three ways: with the Liberty in the wrapper, with the netlist and SPEF,
  and with the database and SPEF. The two views must match the database within 20 ps.

.. list-table::
   :header-rows: 1

   * - corner, figure (ns)
     - A: Liberty / netlist / database
     - B: Liberty / netlist / database
   * - slow, clock-to-output res_data
     - 3.006 / 3.006 / 3.006
     - 3.008 / 3.007 / 3.007
   * - slow, clock-to-output res_valid
     - 2.675 / 2.675 / 2.675
     - 2.673 / 2.673 / 2.673
   * - slow, setup at res_ready
     - -0.478 / -0.478 / -0.478
     - -0.474 / -0.474 / -0.474
   * - typ, clock-to-output res_data
     - 1.911 / 1.910 / 1.910
     - 1.911 / 1.911 / 1.911
   * - typ, clock-to-output res_valid
     - 1.755 / 1.754 / 1.754
     - 1.753 / 1.753 / 1.753
   * - typ, setup at res_ready
     - -0.318 / -0.318 / -0.318
     - -0.315 / -0.315 / -0.315
   * - fast, clock-to-output res_data
     - 1.278 / 1.278 / 1.278
     - 1.278 / 1.278 / 1.278
   * - fast, clock-to-output res_valid
     - 1.218 / 1.218 / 1.218
     - 1.217 / 1.217 / 1.217
   * - fast, setup at res_ready
     - -0.206 / -0.206 / -0.206
     - -0.204 / -0.204 / -0.204

The first wrapper session read the Liberty without a derate and gave 2.862 ns at res_data against the
database's 3.006 ns, exactly 5% less. The model's delay arcs leave the block's OCV derate out and its setup arcs
keep it, so the wrapper session now sets the specification's 5% derate on cell delays as the chip would, and the
integration notes say so. The setup figures matched from the first session, so the setup arcs leave the clock
uncertainty to the chip. The failing case (tests/cases/views_readback_bad) keeps that figure read without the derate.

Other findings:

- Sign-off's extraction gives revision B 1,198.4 pF of wire capacitance at slow against revision A's 1,202.7 pF.
- The two abstracts differ only in the antenna figures of res_data[8] and scan_en, whose nets the ECO rerouted.
- write_timing_model warns that it leaves out exceptions with -through or -to. Here these are the two-cycle
  macro reads, which lie inside the block and reach no port.

Failing case
------------

On tests/cases/views_readback_bad the check exits 1 with every expected line: the missing GDS, SPEF and database,
the abstract without res_valid and VSS, the missing typical Liberty, the slow Liberty without a setup arc at
res_ready, and a wrapper port without a pin. Its timing step on the case's figures exits 1 on the Liberty figure
read without the derate, on a netlist figure 50 ps off and on a figure line that it cannot parse.

Not read
--------

- Hold: the Liberty's hold arcs and minimum clock-to-output were not compared with the block.
- Ports other than the results port: pixel, AXI, aclken, scan and reset arcs were read as pins only.
- The shift mode. No shift-mode timing view is written, and fap_shift.sdc and fap_eco.sdc were not read in any
  session here. The block sessions read fap_views.sdc.
- The GDS beyond its top cell and extent. Layers, pins and the kit's cells inside it were not compared with the
  abstract or the DEF, and no DRC or LVS was run on the views.
- The abstract's obstructions and antenna figures were not checked against the layout.
- The check is not yet in checks/checks.mk or CI. It was run by hand with ROUTER set to the layout tool command.
