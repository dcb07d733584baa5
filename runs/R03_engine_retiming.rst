R03: engine RTL retimed for 1 GHz
=================================

Commit c759cd4, ``make engine-scan`` with 4 threads, then a report of every endpoint of the scan netlist
at SS with ideal wires and ``test_se`` held at 0. The same report on the RTL of commit 7fe4805 at depth 9
is the "before" column.

ABC's area script maps each module alone and takes every module input as arriving at time 0, so a late
select that crosses a module boundary lands at the far end of a BUFx2 chain, and the RTL's structure
becomes the netlist's. The worst path ran from the word pipeline through the row writer's count of rows
written, the bank grant and the candidate filter's choice of representatives, all in E4. The fix was to
start each of these paths at flops:

- The row writer registers its requests from the next state of E5 and the retry, and compares a
  registered lead against small constants instead of a count after the grant.
- The bank grant resolves each outcome in parallel and forms addresses with one AND-OR. It now computes
  the second rows and offsets from the registered representatives, which removed 192 flops and two
  16:1 muxes from the filter.
- The candidate filter works out its three windows a cycle ahead and selects among them late, and its
  registers are kept in position order.
- The history's row selects sit beside the macros, so their 288-bit fanout is off the request logic.
- The compare tree picks the best START by parallel comparisons of thermometer-coded lengths.
- The token FIFO writes its two free entries after the last every cycle, so that their clock gate
  enables come from registers. This costs some write power.

==========================================  ==========  ==========
endpoint group                              before ps   after ps
==========================================  ==========  ==========
filter representatives (``rep5_*``)         -444.1      +161.4
filter continuation valid                   -317.9      +197.1
history SRAM inputs                         -211.2      +185.3
row writer count                            -184.9      +125.2
grant lane select                           -125.2      +240.9
compare START outputs                       -35.3       +375.7
status                                      -56.8       +263.8
filter window classes                       -55.0       +150.8
token FIFO                                  +102.5      +136.4
==========================================  ==========  ==========

Endpoints below 0 ps went from 1,884 to none, and the engine from 78,541 to 73,446 cells. Both benches
give the same figures as before (latency 12 cycles, 177 split offsets, 32 GB/s, only the listed records
run failing). Two of the filter changes rest on properties of the design rather than being the same
function: ranks of valid lookups are distinct, and each candidate has one pattern. The FIFO change
differs only in overflow states that the ``word_ready`` credit rules out. A cycle-by-cycle comparison of
the old and new engine over about 15 million cycles of random traffic at depths 8, 9, 12 and 16 found no
difference; that comparison was a scratch bench and is not kept in the project.

Not run here: placement (next run), hold, gate-level simulation, equivalence, and the ``bist`` and
``shift`` modes.
