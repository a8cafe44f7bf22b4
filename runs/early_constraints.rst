Constraints against the early sign-off run
==========================================

The first ``signoff run signoff/khovsgol_sf.toml --early build/flow/placed.odb``
read both modes' constraints on the placed database and failed two checks::

    FAIL  constrained  18 of 19 items passed
            fail port_hold: 3 ports are timed against a clock for setup, with hold cut
            (give an asynchronous one a set_max_delay): slice_id[0], slice_id[1], slice_id[2]
    FAIL  sdc          15 of 23 items passed
            fail input_delay/func: bist_addr[0], ... no [[timing.port]] gives input_ns
            fail driver/shift: bist_addr[0], ... driven by sg13g2_buf_2, and no [[timing.port]] gives its driver

slice_id had an input delay on core_clk and a hold-only false path. A port
that is timed against a clock keeps its hold check, so the strap is now
bounded as an asynchronous input, by ``set_max_delay 8.47
-ignore_clock_latency`` with ``set_false_path -hold``, and keeps its input
delay so that no input is left without one. The crossing check will then need
slice_id listed as a static crossing.

The second failure is in the configuration, not in the constraints. The
locked limits give budgets for the bus, memory and register ports only, so
the configuration needs a ``[[timing.port]]`` entry for each other port with
the budget that the specification gives it: bist_* and err_uncorrectable at
4.2 ns, the resets on their own clocks (3.8, 4.2 and 20 ns), the scan ports at
4.2 ns in the functional mode, slice_id and the clock ports with the
sg13g2_buf_2 driver alone, and every port at 10 ns in scan shift. With those
entries the same run gave::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    figures: timed_endpoints=25032 exceptions=8 excepted_endpoints=186 max_delays_ns=8.47
    SIGNOFF PARTIAL khovsgol_sf (not signed off): 4 passed

=============  ==============  ===============
check          first run       after the fix
=============  ==============  ===============
constrained    18 of 19        19 of 19
sdc            15 of 23        23 of 23
exceptions     3 of 3          3 of 3
=============  ==============  ===============

The early run does not judge slack, clock latencies or reference pins, and the
scan chains were not yet stitched, so scan_in and scan_out drove nothing and
were not judged.
