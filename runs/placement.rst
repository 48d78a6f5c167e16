Placement with repair at 1.25 ns
================================

Run ``ci-dry-2``: a clean clone of commit 0644b6c (the RTL with ``ENTRIES`` =
12 and the starvation-hold fix), ``make ci-flow THREADS=8`` and the checks that
CI runs after it, in 3 min 23 s. Timing is at SS (0.63 V, 100 C) with 5%
derates, 10% on the SRAM view, 38 ps setup uncertainty and ideal clocks. Repair
aims at the technology set-up's placement margin of 60 ps.

Results
-------

=========================================  ===========================
figure                                     value
=========================================  ===========================
synthesized cells, registers               40,652, 11,467
outline (die)                              229.45 x 274.86 um, 1.198:1
standard cells after placement and repair  49,213 (taps, fill and decap left out)
utilization (cells, taps, macros / core)   50.3%
SLVT share                                 4.0% (1,965 cells)
setup WNS at SS after global placement     +122.1 ps
setup WNS at SS after repair               +259.8 ps
setup WNS at SS after detailed placement   +226.7 ps, TNS 0
scan                                       17 chains, 16 of 708 to 709 flops on clk, 125 on pclk
=========================================  ===========================

The worst path runs from the miss-count event flop in the tag unit to bit 31
of a counter in the core side of the crossing (961 ps of arrival through the
counter's carry chain). The next unit pairs are issue port to tag unit
(+268 ps), tag unit to itself (+271 ps) and tag unit to write-back buffer
(+271 ps). The SRAM read path (clock to read data to the bank read register)
keeps 942 ps, and the SRAM address inputs keep 90 ps of hold with ideal clocks
at SS.

Cells by unit after placement::

  u_xbar 17,273   u_data 11,424   u_wbb 6,001   u_tag 5,900   u_bank[*] 3,851
  top 2,739       u_cdc 1,542     u_apb 473     synchronizers 10

Checks on the same run
----------------------

- Flow checks in both modes: no unmatched constraint, no unconstrained
  endpoint, macros legal and fixed, every supply pin connected: passed.
- Equivalence of the placed, scan-stitched netlist with the RTL: EQUIVALENT
  in 24 s, with scan_en and test_mode held at 0.
- Floorplan and scan targets: 17 of 17 pass.
- Scan shift through every chain: 17 chains, 256 bits each, no error.
- Four-state reset simulation of the RTL and the placed netlist: the six
  control outputs are known after reset.

Early sign-off on the placed DEF
--------------------------------

``signoff run signoff/rfc.toml --early .../3_place.def`` on the same run, in
9 min 13 s on 6 cores::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 18 s
        note: only taps were judged, by the rows and by the 49213 of 49213 cells that lie on one
  PASS  exceptions   3 of 3 items passed, 549 s
  PASS  constrained  19 of 19 items passed, 550 s
        note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  PASS  sdc          23 of 23 items passed, 551 s
  figures: timed_endpoints=51975 exceptions=18 excepted_endpoints=3879 max_delays_ns=1.25

Not yet done
------------

No clock tree, hold repair or routing, so the hold figures and the
parasitics are estimates from placement. Global placement ignores the macro
halos, so the floorplan check is judged on the legalized placement only.
