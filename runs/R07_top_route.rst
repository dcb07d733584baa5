R07: top clock trunk, route and first sign-off run
==================================================

The top was taken from placement to a routed database, GDS and views with the back end of commit
787e5af (make top-cts to top-final, 4 threads). It was placed with the placement script of c759cd4,
before placement became routability-driven, and balanced against engine timing views written from
the engine's clock-tree database, since no final engine existed yet. The engine cell in this GDS is
the placed engine. A rebuild from the current commit places the top again and balances it against the
final engine views.

The trunk is ten BUFx12 along the middle of the spine band with a tap beside each engine's clk pin.
The register tree is built by the tree builder, and each clock group and tap is then padded with
BUFx2 to the latest of them. The engine latency comes from the Liberty view's clock tree arcs
(321 ps at SS, 199 ps at FF).

=========================================  ================  ================  ================
figure                                     clock tree        global route      final
=========================================  ================  ================  ================
setup WNS at SS (flow)                     -58.5 ps          -51.5 ps          -30.8 ps
hold WNS at FF (flow)                      -127.0 ps         -117.8 ps         -65.4 ps
register insertion at SS, mean / skew      854 / 228 ps      \-                785 / 202 ps
engine clk pin + latency vs register mean  -12 to -3 ps      \-                -157 to -24 ps
overflow / DRC markers                     \-                0                 0
runtime                                    398 s             2,044 s           2,796 s (route)
=========================================  ================  ================  ================

After routing, the trunk's west taps (engines 0 and 1) and east taps (2 and 3) no longer match: the
east engines' clk pins arrive 157 ps before the top's register mean at SS. The balance must be redone
on routed wires, or the taps routed with a rule that holds their length.

The final stage renames the 14 trunk and tap nets, which carry their buffers' names. Sign-off's
netlist readers stopped on the clash, and its extraction left those nets without parasitics.

``signoff run signoff/lzc_top.toml --only logic,timing,layout`` on this database (engine views as
above):

- Passed: size, equivalence, RTL, structure (with ``s_axis_tkeep[0]`` allowed as unread), crossings,
  placement, grid, macros, parasitics, corners, power, exceptions, constrained, sdc, routing.
- Setup at SS misses by 23 ps on 4 endpoints (``s_axis_tdata`` into the input buffer) and
  ``test_so`` outputs by 64 ps on 6.
- Hold misses by 73 ps at FF on 12 endpoints (``s_axis_tvalid`` to ``s_axis_tready_reg`` and the
  scan inputs of engine 1).
- Clocks: port skew 156 ps at SS against 50 (``beat_valid_reg`` and one more of 922 port registers),
  and clock slew up to 183 ps against 60 on 50 west-column registers, whose leaf nets are long.
- Electrical: 46 pins over the 320 ps slew limit at SS, one output 0.2 fF over its capacitance.
- IR: the first bump file put source points past the ends of the M9 straps. The generator now keeps
  each point on its strap.

A full ``signoff run signoff/lzc_top.toml -j 6`` on the same database, with the corrected bump file,
ended SIGNOFF FAIL with 19 checks passed. Beyond the items above:

- DRC passed on the 454 of 2,268 windows that the deck sampled (1,882 s); 276,544 markers in the 16
  rules that stock blocks also break are not judged.
- IR drop 1.10% (7.7 mV) against the top's 2% share, at 12.2 mW; the engines' power here is the
  placed engine's estimate.
- LVS traces metal to pins and passes but for wells: 105,168 n-wells reach no tap, not analysed yet.
- Gate-level simulation fails only the listed records run, and the mutants cannot start for the same
  reason.
- levels fails because the engine has no sign-off run of its own, and record because no full run has
  been recorded with ``--record`` yet.
