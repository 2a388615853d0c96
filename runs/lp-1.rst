lp-study-1 to lp-full-3: gated macro clocks of release 1.4
==========================================================

Release 1.4 puts a clock gate on each of the 24 macro clock pins of the 1 GHz
grade. These runs measured where release 1.3's power goes, screened its macro
enable paths against a gate's clock edge, and chose where the clock-tree stage
feeds the gates. Each layout was built in a folder of its own from the same
synthesis and placement, so only the tree's hook-up differs between them.

Study of release 1.3 (lp-study-1)
---------------------------------

Release 1.3's final layout (DEF ``ff0b3e41...``) was signed off again at commit
7cf9eeb. Every figure equals run release-1.3 (power 120.94 mW, setup
+56.0 ps, hold +11.1 ps). Its frozen check stopped with an error, because that
run started while release 1.2's layout, which the check reads, was still being
rebuilt. ``scripts/power_kinds.py`` then split the workload power::

    kind (mW)                                       release 1.3
    fixed macro power                                     44.52
    macro clock pins                                      64.56
    macro data, address and enable pins                    0.44
    clock tree                                             2.09
    flops                                                  4.11
    logic                                                  3.36
    leakage                                                1.85
    total                                                120.94

``make lp-enable-screen`` timed release 1.3's macro enable paths at SS in the
functional and BIST modes. The worst is the header write enable, +197.9 ps at
the pin and +114.9 ps at a gate fed where the macro's buffer is fed, with the
gate's 66 ps of setup. No pin came under 60 ps at the gate.

Feed point of the gates
-----------------------

The gate adds about one buffer's delay between the tree and the macro pin. At
the tree stage (placement estimates, SS):

.. list-table::
   :header-rows: 1

   * - run
     - gate fed from
     - macro pins against release 1.3 (mean)
     - hold buffers at the tree
     - design area at the tree (um2)
   * - release 1.3
     - (buffer two levels up)
     - 0
     - 2,076
     - 10,033
   * - lp-cts-1
     - two levels up
     - +21.5 ps
     - 2,591
     - 10,088
   * - lp-cts-2
     - three levels up
     - -3.7 ps
     - 1,006
     - 9,967

lp-route-1 took lp-cts-2 to GDS (DEF ``c8a4b7c3...``). Its whole sign-off
(lp-full-1) gave **SIGNOFF PASS srob-1g-lp** with 29 checks at 72.72 mW, setup
+87.7 ps and hold +10.9 ps, IR 0.70% on VDD and 0.61% on VSS. But the grade's
own arrival check failed::

    MISS arrival: func SS clk_core mean 224.9 ps, +11.8 ps from the reference 213.1 ps (at most 10 ps)

Release 1.3 had 215.3 ps. The tree builder made the same tree in every run
here, so the hook-up moved the port registers: the 24 wires to the gates hung
on nets three levels up, each of which drives a large part of the tree. Fed two
levels up (lp-route-2) the port registers came at 217.5 ps, but the macro pins
came 22.5 ps later than release 1.3's and the layout needed 3,830 hold buffers
and 55.0% of the core, the top of the band. A small buffer beside the tap
three levels up, which carries the wire to the gate, takes the wire's load off
the tree: with a BUFx2 (lp-route-3) the macro pins came 23.2 ps late, with a
BUFx8 (lp-route-4) 14.4 ps.

.. list-table:: Final layouts, sign-off's parasitics at SS (``make lp-stage-screen``, layout figures, sign-off clocks check)
   :header-rows: 1

   * - run
     - feed
     - macro pins against release 1.3, mean (range)
     - port registers, mean
     - hold buffers
     - utilization
     - cells
   * - release 1.3
     - two levels up
     - 0
     - 215.3 ps
     - 3,456
     - 54.8%
     - 29,970
   * - lp-route-1
     - three levels up
     - -2.0 (-34.6 to +22.3) ps
     - 224.9 ps (miss)
     - 2,256
     - 54.2%
     - 28,538
   * - lp-route-2
     - two levels up
     - +22.5 (-14.5 to +49.3) ps
     - 217.5 ps
     - 3,830
     - 55.0%
     - 30,088
   * - lp-route-3
     - three levels up, BUFx2
     - +23.2 (-7.8 to +53.6) ps
     - 214.2 ps
     - 2,952
     - 54.7%
     - 29,262
   * - lp-route-4
     - three levels up, BUFx8
     - +14.4 (-18.8 to +35.1) ps
     - 215.5 ps
     - 2,783
     - 54.5%
     - 29,215

Hold buffers are the cells named ``hold`` and a number in the final DEF.
lp-route-1's folder was built over later, and its count is that of the names
that contain ``hold``, less the two other such names that every layout here
has.

The port-register means come from ``signoff run --only clocks`` on each layout,
with a copy of the configuration that points at the layout's folder (runs
lp-clocks-2 to lp-clocks-4). lp-route-4 keeps the utilization and the hold
buffers under release 1.3's and the port registers within 2.4 ps of the
reference, at the price of macro pins 14.4 ps later on average, so release 1.4
took it first (``macro_clock_tap_buffer``), and lp-full-2 signed it off (below).

Branch feed (lp-cts-3, lp-route-6, lp-route-7)
----------------------------------------------

lp-route-1 and lp-route-4 bound the problem. Hung on the tap, the 24 wires
slowed the tree below it; through a BUFx8 a gate, the BUFx8 and its wire added
about 16 ps to each macro clock. The tap three levels up is the output of one
of the tree's three level-2 buffers (BUFx12f, ``clkbuf_2_*``), fed by a
BUFx16f from the root. A buffer of the same kind beside each level-2 buffer,
fed from the same net, gives the gates a branch of the tree's own level: the
tree below the tap keeps its load, and the gates see the tap's arrival with
the wire to them behind a BUFx12f, not behind a BUFx8 a gate. The clock-tree
stage takes it as ``macro_clock_branch_buffer`` (one buffer a tap,
``macro_clock_branch_N`` driving ``macro_clock_branch_net_N``).

At the tree (placement estimates, SS, ``make lp-stage-screen`` against release
1.3's tree, func):

.. list-table::
   :header-rows: 1

   * - run
     - feed
     - macro pins against release 1.3, mean (range)
     - hold buffers at the tree
   * - lp-route-4 (tree)
     - three levels up, BUFx8 a gate
     - +13.7 (-19.1 to +35.5) ps
     - 1,677
   * - lp-cts-3
     - four levels up (the root's net)
     - the macro pins from 104.8 ps, against 116.4 ps for the first register
     - not taken on
   * - lp-route-6 (tree)
     - branch, BUFx8
     - +9.0 (-22.3 to +33.2) ps
     - 1,874
   * - lp-route-7 (tree)
     - branch, BUFx12f
     - -5.4 (-36.8 to +16.9) ps
     - 1,471

Four levels up is the net of the BUFx16f below the root, which clocks the
macros a whole level ahead of their registers; it was not taken further.
lp-route-6 and lp-route-7 were built to GDS in folders of their own from the
same synthesis. lp-route-6 came out with 3,149 hold buffers and was not measured
further. lp-route-7 (DEF ``1468a73d...``) gave, with the sign-off's
parasitics and clocks check (run lp-clocks-7, a copy of the configuration
pointing at its folder):

- port registers at 215.2 ps at SS, +2.1 ps from 213.1 ps;
- macro clock pins 1.9 ps earlier than release 1.3's on average, from 37.8 ps
  earlier to 26.6 ps later (func, SS; 4.5 ps earlier at FF), from the gated-path
  screen (``make lp-gated-paths``) on both final layouts;
- 2,611 hold buffers, 54.4% of the core less the keep-out, 1,721 SLVT cells
  of 28,886 (6.0%).

Release 1.4 takes it: ``macro_clock_branch_buffer BUFx12f_ASAP7_75t_L`` in
``lp/settings.tcl``, which replaces the BUFx8 a gate. Releases 1.0 to 1.3
rebuilt to their released DEFs with the new clock-tree script (the setting is
off by default), and release 1.4's folder rebuilt from synthesis to the same
DEF as lp-route-7.

The per-pin spread is wider than the mean: the gates of one quadrant share one
branch, so a macro near its level-2 buffer is clocked earlier than one at the
far end. Setup and hold at every macro pin are met with margin in all five
modes (below), and the gated-path screen gives each class's worst path.

Hand-off name clash (lp-handoff-1)
----------------------------------

The hand-off of lp-route-4 stopped in its netlist read-back::

    MISS spef: the annotation report was not read in full
    MISS spef: 23 nets without parasitics

The clock-tree stage had named each new buffer and its output net alike
(``macro_clock_tap_N``), and the SPEF reader joined the gate's clock pin to
the wrong object. The nets are now ``macro_clock_feed_N``. lp-route-5 is the
same layout with the new names (DEF ``3c1c1707...``), with the same cells,
slack and figures as lp-route-4, and its hand-off reads back in full.

Sign-off of lp-route-5 (lp-full-2)
----------------------------------

``signoff run signoff/srob_1g_lp.toml --record`` on the BUFx8 feed gave
**SIGNOFF PASS srob-1g-lp** (29 checks, record written) at 72.89 mW, setup
+104.1 ps (a filter bank's read data into ``u_filter``, whose macro clock
came later) and hold +10.7 ps, port registers at 215.5 ps, 2,783 hold buffers,
54.5% utilization. Release 1.4's first release run (release-1.4 at 6e46f54)
passed on that layout. The branch feed replaced it.

Sign-off of lp-route-7 (lp-full-3)
----------------------------------

``signoff run signoff/srob_1g_lp.toml -j 12 --record`` on the layout of
commit aac23b5 (the branch feed)::

    figures: ... cell_area_um2=4380.2 wire_length_um=2.8047e+05 power_mw=72.77 period_ns=1
      setup_slack_ns=0.077606 hold_slack_ns=0.011506 timed_endpoints=83215 ... store_rate_per_us=333.33
    SIGNOFF PASS srob-1g-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the project's own checks on its report and layout::

    PASS arrival: func SS clk_core mean 215.2 ps, +2.1 ps from the reference 213.1 ps (at most 10 ps)
    VSS    4.276 mV  0.611 %  7.910 mV (1.13 %)  pass  at u_header_ram_0.u_macro
    VDD    4.918 mV  0.703 %                  -  not judged here  at u_payload_ram_2.u_macro
    PASS gate fanout: 24 macro clock pins, each behind its own gate and buffer
    PASS utilization: 54.4% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS slvt: 1721 of 28886 cells are SLVT (6.0%), limit 35%

``release-1.4-paths.txt`` holds the worst setup and hold path of each mode.
The worst setup path is now a scan input, ``scan_in[0]`` into the boundary
cell of ``ing_valid`` (+77.6 ps at SS in func, capture, bist and tap), whose
budget is half the core period, as in release 1.3 (+56.0 ps there). The worst
hold path is a scan shift path at FF (+11.5 ps).

Gated paths (``make lp-gated-paths``, run lp-gated-1): the worst path of each
class, in ps, at SS setup and FF hold, release 1.3's final layout against
release 1.4's (sign-off parasitics)::

    mode   check     class               release 1.3 routed   release 1.4 routed  change
    func   SS setup  read_data                        121.0                131.1   +10.1
    func   SS setup  macro_inputs                     135.9                131.4    -4.5
    func   SS setup  gate_enable                          -                154.1
    func   FF hold   read_data                        138.2                150.4   +12.2
    func   FF hold   macro_inputs                      15.3                 14.4    -0.9
    func   FF hold   gate_enable                          -                135.4
    bist   SS setup  read_data                        121.0                131.1   +10.1
    bist   SS setup  macro_inputs                     137.3                241.3  +104.0
    bist   SS setup  gate_enable                          -                359.1
    bist   FF hold   read_data                        138.2                150.4   +12.2
    bist   FF hold   macro_inputs                      25.8                 30.8    +5.0
    bist   FF hold   gate_enable                          -                135.6

After the tree (placement estimates) the same screen gave +130.7 ps for the
worst gate enable at SS and +138.0 ps at FF, and 13.9 ps for the worst macro
input at FF (release 1.3: 14.1 ps). The worst gate enables are BIST controls
(``u_mbist.bist_mode`` at SS, ``bist_rd_en`` at FF), and the tightest hold at
the macros is a data input, as in release 1.3.

.. list-table:: Release 1.3 against release 1.4 (runs lp-study-1 and lp-full-3)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power at the workload
     - 120.94 mW
     - 72.77 mW
   * - energy a store (2,188 ns, 600 stores)
     - 441.0 pJ
     - 265.4 pJ
   * - setup, worst mode (SS)
     - +56.0 ps
     - +77.6 ps
   * - hold (FF)
     - +11.1 ps
     - +11.5 ps
   * - drop VDD, VSS
     - 1.25%, 1.01%
     - 0.70% (4.918 mV), 0.61% (4.276 mV)
   * - port registers, mean arrival (SS)
     - 215.3 ps
     - 215.2 ps
   * - macro clock pins against release 1.3 (SS, mean)
     - 0
     - -1.9 ps (-37.8 to +26.6 ps)
   * - clock slew
     - 40.0 ps
     - 36.4 ps
   * - utilization, SLVT
     - 54.8%, 6.9%
     - 54.4%, 6.0%
   * - hold buffers
     - 3,456
     - 2,611
   * - cell area, wire length
     - 4,443.6 um2, 285,070 um
     - 4,380.2 um2, 280,474 um
   * - cells synthesized, placed
     - 23,817, 29,970
     - 23,804, 28,886

Power by kind, macro and gate (lp-full-3)
-----------------------------------------

``python3 scripts/power_kinds.py --instances`` on the sign-off runs of
release 1.3 (lp-study-1) and release 1.4 (lp-full-3). Each macro's line gives
its Liberty power, the fixed power added to it and its clock pins' share, in
mW; each gate's line its own power. The clock wire into a gate is counted at
the buffer that drives it::

    kind (mW)                                  release 1.3   release 1.4
    fixed macro power                                44.52         44.52
    macro clock pins                                 64.56         16.77
    macro data, address and enable pins               0.44          0.45
    clock tree                                        2.09          1.97
    of which macro clock gates                        0.00          0.02
    flops                                             4.11          4.13
    logic                                             3.36          3.07
    leakage                                           1.85          1.85
    total                                           120.94         72.77
    clock pins u_filter_ram clk                      10.76          1.48
    clock pins u_header_ram rclk                      5.38          2.02
    clock pins u_header_ram wclk                      5.38          1.48
    clock pins u_payload_ram rclk                    21.52          5.90
    clock pins u_payload_ram wclk                    21.52          5.90
    release 1.3: 24 macro clock pins, 0 macro clock gates
    release 1.4: 24 macro clock pins, 24 macro clock gates
    release 1.4: instance, cell, Liberty power (mW), fixed power (mW), clock pins (mW)
    u_filter_ram_0.u_clk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0007
    u_filter_ram_0.u_macro	fakeram_256x64	0.5139	2.78	0.380
    u_filter_ram_1.u_clk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0007
    u_filter_ram_1.u_macro	fakeram_256x64	0.5202	2.78	0.386
    u_filter_ram_2.u_clk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0007
    u_filter_ram_2.u_macro	fakeram_256x64	0.4899	2.78	0.357
    u_filter_ram_3.u_clk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0007
    u_filter_ram_3.u_macro	fakeram_256x64	0.4863	2.78	0.353
    u_header_ram_0.u_macro	fakeregfile_128x64	1.9085	3.34	1.746
    u_header_ram_0.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_header_ram_0.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_header_ram_1.u_macro	fakeregfile_128x64	1.9153	3.34	1.746
    u_header_ram_1.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_header_ram_1.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_0.u_macro	fakeregfile_128x64	1.6523	3.34	1.475
    u_payload_ram_0.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_0.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_1.u_macro	fakeregfile_128x64	1.6526	3.34	1.475
    u_payload_ram_1.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_1.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_2.u_macro	fakeregfile_128x64	1.6428	3.34	1.475
    u_payload_ram_2.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_2.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_3.u_macro	fakeregfile_128x64	1.6419	3.34	1.475
    u_payload_ram_3.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0009
    u_payload_ram_3.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_4.u_macro	fakeregfile_128x64	1.6562	3.34	1.475
    u_payload_ram_4.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_4.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_5.u_macro	fakeregfile_128x64	1.6579	3.34	1.475
    u_payload_ram_5.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_5.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_6.u_macro	fakeregfile_128x64	1.6444	3.34	1.475
    u_payload_ram_6.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0009
    u_payload_ram_6.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010
    u_payload_ram_7.u_macro	fakeregfile_128x64	1.6432	3.34	1.475
    u_payload_ram_7.u_rclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0009
    u_payload_ram_7.u_wclk_gate.u_cell	ICGx1_ASAP7_75t_R	0.0010

Netlist runs and the launch-on-capture bench
--------------------------------------------

On lp-route-1 the netlist runs passed zero-delay (scan shift of 16 chains, X,
BIST of all 14 macros at 1 GHz through the TAP, TAP and ``WS_EXTEST``
replays, launch-on-capture), but launch-on-capture on the layout's delays
failed at SS and at FF (run lp-netlist-1)::

    FATAL: tests/netlist/loc_netlist_tb.sv:228: LOC MISS the WIR reads back 001 after WP_EXTEST

A probe of the TAP's flops showed the cause in the bench. Its second wrapper
selection released ``trst_n`` in the same step as tck's first rising edge. On
this layout the reset reached ``u_tap.state[1]`` after that edge, so the state
went from Test-Logic-Reset to Capture-IR in place of Run-Test/Idle, the
instruction register never took ``WIR_ACCESS``, and the read-back came from
the bypass register. Release 1.3's layout passes the same bench on this
machine, because there the reset arrived first. The bench now starts tck half
a period after the release, and both runs passed on lp-route-1 (lp-netlist-2)
and on lp-route-5 (lp-netlist-3).
