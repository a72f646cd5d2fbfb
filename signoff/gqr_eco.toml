include = ["signoff/gqr.limits.toml", "signoff/gqr_design.toml", "signoff/gqr_power.toml", "signoff/gqr_coverage.toml",
           "signoff/gqr_workload_$workload.toml"]
name = "gqr"
design = "$eco/design.json"

# The shift mode's constraint audit at the slow corner ran past the standard hour at this size.
patience = 3

# release 1.1: the ECO's sources and layout under $eco; the power workload as for release 1.0
[vars]
eco = "build/eco"
workload = "func"

[files]
synth = "$eco/synth/gqr_top.v"
def = "$eco/flow/results/asap7/gqr/base/6_final.def"
gds = "$eco/flow/results/asap7/gqr/base/6_final.gds"

# release 1.1 is release 1.0's routed database with the ECO: outline, ports, pins and every start cell's place stay
[frozen]
start = "build/flow/results/asap7/gqr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          # the registers that the patch adds, each a sink of the clock leaf of a register beside it
          "u_miss_tracker.u_fetch_slots.outstanding*", "u_miss_tracker.u_fetch_slots.response_known*",
          "u_reg_core.event_stray*", "u_reg_core.error_cause*3*",
          # the gates of the old next-state logic of the changed registers, which nothing reads after the edits
          # (the edit pass lists them in removed_cells.txt)
          "rebuffer14369", "rebuffer14955", "rebuffer15760", "rebuffer15761", "rebuffer16017", "rebuffer16024", "rebuffer4526",
          "rebuffer455", "rebuffer459", "rebuffer5504", "rebuffer6212", "rebuffer6213", "rebuffer6214", "rebuffer8177",
          "rebuffer8178", "rebuffer8179", "rebuffer8181", "u_reg_core._1626_", "u_reg_core._1627_", "u_reg_core._1628_",
          "u_reg_core._1629_", "u_reg_core._1630_", "u_reg_core._1631_", "u_reg_core._1632_", "u_reg_core._1633_",
          "u_reg_core._1634_", "u_reg_core._1635_", "u_reg_core._1636_", "u_reg_core._1667_", "u_reg_core._1668_",
          "u_reg_core._1682_", "u_reg_core._1683_", "u_reg_core._1684_", "u_reg_core._1724_", "u_reg_core._1728_",
          "u_reg_core._1729_", "u_reg_core._1730_", "u_reg_core._1731_", "u_reg_core._1732_", "u_reg_core._1733_",
          "u_reg_core._1734_", "u_reg_core._1785_", "u_reg_core._1786_", "u_reg_core._1787_", "u_reg_core._1788_",
          "u_reg_core._1789_", "u_reg_core._1790_", "u_reg_core._1791_", "u_reg_core._1792_", "u_reg_core._1793_",
          "u_reg_core._1794_", "u_reg_core._1795_", "u_reg_core._1796_", "u_reg_core._1797_", "u_reg_core._1799_",
          "u_reg_core._1800_", "u_reg_core._1801_", "u_reg_core._1802_", "u_reg_core._1803_", "u_reg_core._1837_",
          "u_reg_core._1838_", "u_reg_core._1839_", "u_reg_core._1840_", "u_reg_core._1841_", "u_reg_core._1842_",
          "u_reg_core._1843_", "u_reg_core._2047_", "u_reg_core._2048_", "u_reg_core._2059_", "u_reg_core._2180_",
          "u_reg_core._2181_", "u_reg_core._2182_", "u_reg_core._2192_", "u_reg_core._2193_", "u_reg_core._2194_",
          "u_reg_core._2195_", "u_reg_core._2196_", "u_reg_core._2197_", "u_reg_core._2198_", "u_reg_core._2199_",
          "u_reg_core._2200_", "u_reg_core._2201_", "u_reg_core._2202_", "u_reg_core._2203_", "u_reg_core._2204_",
          "u_reg_core._2205_", "u_reg_core._2206_", "u_reg_core._2207_", "u_reg_core._2208_", "u_reg_core._2209_",
          "u_reg_core._2210_", "u_reg_core._2211_", "u_reg_core._2212_", "u_reg_core._2213_", "u_reg_core._2214_",
          "u_reg_core._2215_", "u_reg_core._2371_", "u_reg_core._2372_", "u_reg_core._2373_", "u_reg_core._2375_",
          "u_reg_core._2376_", "u_reg_core._2377_", "u_reg_core._2378_", "u_reg_core._2379_", "u_reg_core._2380_",
          "u_reg_core._2381_", "u_reg_core._2382_", "u_reg_core._2383_", "u_reg_core._2384_", "u_reg_core._2385_",
          "u_reg_core._2386_", "u_reg_core._2387_", "u_reg_core._2388_", "u_reg_core._2389_", "u_reg_core._2390_",
          "u_reg_core._2391_", "u_reg_core._2392_", "u_reg_core._2393_", "u_reg_core._2394_", "u_reg_core._2395_",
          "u_reg_core._2396_", "u_reg_core._2397_", "u_reg_core._2398_", "u_reg_core._2399_", "u_reg_core._2400_",
          "u_reg_core._2401_", "u_reg_core._2402_", "u_reg_core._2403_", "u_reg_core._2404_", "u_reg_core._2405_",
          "u_reg_core._2406_", "u_reg_core._2407_", "u_reg_core._2408_", "u_reg_core._2409_", "u_reg_core._2410_",
          "u_reg_core._2411_", "u_reg_core._2412_", "u_reg_core._2413_", "u_reg_core._2414_", "u_reg_core._2415_",
          "u_reg_core._2463_", "u_reg_core._2464_", "u_reg_core._2479_", "u_reg_core._2480_", "u_reg_core._2481_",
          "u_reg_core._2482_", "u_reg_core._2518_", "u_reg_core._2519_", "u_reg_core._2520_", "u_reg_core._2521_",
          "u_reg_core._2522_", "u_reg_core._2523_", "u_reg_core._2524_", "u_reg_core._2525_", "u_reg_core._2526_",
          "u_reg_core._2527_", "u_reg_core._2528_", "u_reg_core._2529_", "u_reg_core._2530_", "u_reg_core._2531_",
          "u_reg_core._2532_", "u_reg_core._2533_", "u_reg_core._2534_", "u_reg_core._2535_", "u_reg_core._2536_",
          "u_reg_core._2537_", "u_reg_core._2538_", "u_reg_core._2539_", "u_reg_core._2540_", "u_reg_core._2541_",
          "u_reg_core._2542_", "u_reg_core._2543_", "u_reg_core._2544_", "u_reg_core._2545_", "u_reg_core._2546_",
          "u_reg_core._2547_", "u_reg_core._2548_", "u_reg_core._2549_", "u_reg_core._2550_", "u_reg_core._2551_",
          "u_reg_core._2552_", "u_reg_core._2553_", "u_reg_core._2554_", "u_reg_core._2555_", "u_reg_core._2556_",
          "u_reg_core._2557_", "u_reg_core._2558_", "u_reg_core._2559_", "u_reg_core._2560_", "u_reg_core._2561_",
          "u_reg_core._2562_", "u_reg_core._2563_", "u_reg_core._2564_", "u_reg_core._2565_", "u_reg_core._2566_",
          "u_reg_core._2567_", "u_reg_core._2568_", "u_reg_core._2569_", "u_reg_core._2570_", "u_reg_core._2571_",
          "u_reg_core._2572_", "u_reg_core._2573_", "u_reg_core._2574_", "u_reg_core._2575_", "u_reg_core._2576_",
          "u_reg_core._2577_", "u_reg_core._2578_", "u_reg_core._2579_", "u_reg_core._2580_", "u_reg_core._2581_",
          "u_reg_core._2582_", "u_reg_core._2583_", "u_reg_core._2584_", "u_reg_core._2585_", "u_reg_core._2586_",
          "u_reg_core._2587_", "u_reg_core._2588_", "u_reg_core._2589_", "u_reg_core._2590_", "u_reg_core._2591_",
          "u_reg_core._2592_", "u_reg_core._2593_", "u_reg_core._2594_", "u_reg_core._2595_", "u_reg_core._2596_",
          "u_reg_core._2597_", "u_reg_core._2598_", "u_reg_core._2611_", "u_reg_core._2612_", "u_reg_core._2613_",
          "u_reg_core._2614_", "u_reg_core._2615_", "u_reg_core._2628_", "u_reg_core._2629_", "u_reg_core._2630_",
          "u_reg_core._2631_", "u_reg_core._2723_",
]
reason = """The added registers are the patch's outstanding flags, the known flag of the held fill response, the \
stray event with its id, and bit 3 of the error cause; each is a scan flop on the clock leaf of a register of its \
unit and clock. The removed cells are the gates, repair buffers and hold buffers of the next-state logic that \
release 1.0 built for ERR_COUNT, the error log fields (which a stray response now loads too) and bit 7 of the register read data; the ECO replaces that \
logic with the patched netlist's and removes the old gates once nothing reads them."""

# The ECO's own bounds, from the patch: 16 new registers and 367 gates of the patched netlist's cones
# (eco/cones.py, buffers left out), one gate that holds the response register behind its known flag, at most one
# buffer for each of the 13 start registers of the fetch slots that the cones read, and some repair of the new
# paths; at most the 355 old next-state gates of the 64 changed registers go; no start cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 430

[[goal]]
figure = "cells_removed"
max = 355

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets of the cells added and removed and the start nets that they join (924 in the edit pass's list), and
# up to a fifth more for the repair buffers' nets and the neighbours that the detailed router moves aside
[[goal]]
figure = "nets_rerouted"
max = 1100
