Run r11: idle activity against the always-on set
================================================

The plan says that in ``idle`` only the always-on set runs: 1,746 flops on
clock roots that no root gate stops. We checked that claim on the r11
netlist after the trees and the test-mode hold stage (``4_hold.v``, flow of
commit 83ba90f, recorded in ``runs/r11_root_gates.rst``). The power runs
were repeated on a copy of it with the bench of commit 565866a, in a folder
of their own::

    tests/power/power_ratio.sh 4_hold.v --estimate 4_hold.odb --out power-r11
    tests/power/idle_activity.sh 4_hold.v power-r11/idle/activity.vcd

The idle dump is the bench run ``idle`` with ``+power_dump``, seed 1, from
20.428 to 1,658.828 us, which is one wake-up burst interval, and the run
without the dump ended in ``BENCH PASS``. It is identical byte for byte to
the dump of the r11 power estimate, and the power figures repeat (idle
10.184 mW, 11.7% of full load, an estimate). Parasitics do not change which
registers toggle, so the placement estimate has no bearing on the listing.
On two threads the simulator took 2,070 s to build, the six simulations
1,382 s and the three power reports 110 s.

The idle activity check walks the clock pin of every flop back to a root
gate or a pad, and fails unless ``tests/power/idle_activity.set`` names
exactly the flops that meet no root gate. It then counts the output edges
of every flop, lockup latch and clock gate over the dump.

Result
------

No flop or latch outside the always-on set toggles, and none of the 16
root gates has an output edge in the window::

    always-on set: 1746 flops on ungated roots, the same as the set file names
    window 20.428 to 1658.828 us (1638.4 us)
    latches: 1098, 52 toggling, 52 of them behind a flop of the set
    clock gates: 760, 43 with a running output
    PASS idle activity: 756 of 16777 flops toggle, all in the always-on set of 1746 (990 of the set never toggle); 52 latches toggle, each behind a flop of the set

.. list-table::
   :header-rows: 1

   * - group of the set file
     - flops
     - toggling
     - never toggling
   * - ``cfg`` and its register outputs
     - 949
     - 313
     - 636
   * - port 0 RMII side and its crossings
     - 225
     - 195
     - 30
   * - ``link_ctrl`` state
     - 112
     - 0
     - 112
   * - root enable flops and their synchronizers
     - 37
     - 0
     - 37
   * - reset synchronizers and soft-reset holds
     - 55
     - 0
     - 55
   * - energy detect and its synchronizers
     - 76
     - 32
     - 44
   * - receive DDR capture
     - 64
     - 64
     - 0
   * - wake-up burst generators and DDR launch
     - 152
     - 152
     - 0
   * - TAP
     - 76
     - 0
     - 76
   * - total
     - 1,746
     - 756
     - 990

The other 15,031 flops hold their value through the window. What runs
follows from the workload:

- The host reads and writes registers on port 0, so ``cfg`` (283 of the
  873 flops of ``u_cfg``) and port 0's RMII side toggle. The 448 counter
  flops of ``u_cfg`` never toggle.
- The dark line carries the bench's noise, so every receive DDR flop
  toggles. Each energy detector counts its windows (the low bit of
  ``window_count`` toggles 65,536 times), while the loud counts and the
  energy synchronizers never toggle.
- Each port sends one wake-up burst in the window (``burst_active`` has two
  edges on every port), so every flop of the burst path toggles. The symbol
  counter runs on every front-end cycle.
- The links stay down, the timer holds in DOWN, no reset falls in the
  window and the TAP is held in reset, so ``link_ctrl``, the root enables,
  the reset synchronizers and the TAP never toggle.

The 52 lockup latches that toggle all stand on ungated branches and pass
the always-on flop ahead of them in the chain. The 43 clock gates with a
running output are inferred gates on ungated branches. A gate behind a
closed root gate sees no clock edge, so none of them can run.

Set file and plan table
-----------------------

The set file holds the same 1,746 flops as the plan, and the clock walk
confirms its membership. Its rows, however, do not split them as the
plan's table does. The plan's counts were taken by instance name on the
synthesized netlist, and a few registers sit above their unit in the
flattened names, so their row is a choice. The set file puts the port-level
copies of ``cfg`` registers (``soft_reset``, ``ts_rx_pop``, ``ts_tx_pop``,
``u_tx_dac_fifo.tx_running``) under ``cfg``, ``energy_fe`` and both stages of
``u_sync_energy`` under energy detect, and ``mbist_run_port`` of port 0
under the root enables. We found no grouping by unit that gives the plan's
row counts.

.. list-table::
   :header-rows: 1

   * - group
     - plan
     - set file
   * - ``cfg`` and its register outputs
     - 940
     - 949
   * - ``link_ctrl`` state
     - 126
     - 112
   * - root enable flops and their synchronizers
     - 36
     - 37
   * - energy detect and its synchronizers
     - 72
     - 76
   * - the other five rows
     - 572
     - 572
   * - total
     - 1,746
     - 1,746

The plan's table now uses the set file's rows.

What was not run
----------------

- No final netlist with root gates exists yet, so the check has not run on
  ``6_final.v``, and no netlist of a later flow run was available.
- One seed and one window were checked. Activity before the window (reset
  and the first register accesses) is not covered.
- A flop whose clock runs while its data is constant shows no output edge.
  The root gates are checked for output edges for that reason, but the
  clock buffers of the always-on subtree are not counted.
