Floorplan rules check
=====================

``scripts/check_floorplan.py`` reads a placed DEF and ``flow/config.mk`` and checks the outline,
utilization, macro placement and orientation, keep-outs, taps, pin sides and layers, routing and
supply layers, the SLVT share and the scan swap. It prints one line per check and ends with
``floorplan: N passed, N failed``, and exits 1 on any failure. Until the chains are stitched it
fails the chain check unless ``--allow-unstitched`` is given.

On run M it gives 33 passed, 0 failed::

  check utilization: ok (64.3% = (14606 + 29418) / 68424 um2, window 62.0 to 68.0%)
  check data_pairs: ok (columns failing [], channels 8.00 to 8.00 um)
  check north_pitch: ok (1488 north pins on 355.3 um, least pitch by layer M5 0.288 um, M7 0.448 um)
  check slvt_share: ok (10728 of 100894 cells SLVT (10.6%), RVT 72792, LVT 17374)
  check scan_enable: ok (18593 of 18593 SE pins follow scan_en through 960 buffered nets)
  check scan_chains: ok (not stitched yet: every SI pin is on scan_in_tie, chain checks skipped as asked)

To see it fail, the placed DEF of run B was copied with the east half of column 3
(``u_data_array.g_column[3].g_half[1].u_sram.u_macro``) turned from ``FS`` to ``N``, which puts its
read data end to the south. The check then exits 1::

  check macros_on_track: FAIL (1 macros with signal pins off the M4 tracks)
  check data_read_end: FAIL (1 data macros with the read data end not north)
  floorplan: 31 passed, 2 failed

Note that the pin side of that macro did not change, so ``data_pairs`` still passed. The chain
checks (24 chains, balance within 2%) have not run on a stitched design yet.

Stitched chains
---------------

On the first stitched placement (run O) the chain trace stopped after 766 flops of chain 15,
because repair had put an inverter pair into one link. The check now follows buffers, inverters
and lockup latches, and also checks that each shift edge clocks at most 30% of the scan flops and
each chain only one group, that pclk flops sit in group 3 chains with a lockup latch before the
first clk flop, and that no chain ends on a synchronizer's first stage. On the placed DEF of the
frozen RTL all checks passed (24 chains of 767 to 768 flops, 25.0% on each edge).

To see the new checks fail, a copy of that DEF had the last flop of chain 0 renamed as a first
synchronizer stage and one flop of chain 1 moved onto the pclk group tree::

  check scan_edges: FAIL (flops per shift edge group 0 25.0%, group 1 25.0%, group 2 25.0%, group 3 25.0%, 1 chains with more than one group)
  check scan_pclk: FAIL (1 pclk flops outside group 3, 1 pclk to clk joins without a lockup latch)
  check scan_chain_ends: FAIL (1 chains ending on a synchronizer first stage [0])
  floorplan: 33 passed, 3 failed
