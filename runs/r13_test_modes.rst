Run r13: hold in every mode on the routed wires
===============================================

Sign-off on run r12b found capture and mbist hold short by 0.395 ns at
slow and 0.160 ns at fast, on 19 to 21 crossings from port 3's front-end
domain (``u_rx_sample_fifo`` entries to ``smp_data``). In the test modes
both ends take ``clk_core``, through the test clock mux on one side, and the
hold stage (``hold.tcl``) repairs them against placement parasitics. The
routed clock wires give a different skew, and the post-route stage repairs
func mode only.

The installed OpenSTA holds several modes in one session: each mode reads
its own SDC (``read_sdc -mode``) and each scene pairs a mode with a corner's
libraries and parasitics (``define_scene``). A first trial gave func the
results of another mode. SDC commands given after ``read_sdc -mode``
(``set_propagated_clock``, the false path to the transmit pins) had reached
one mode only, so each mode now reads a small file that sources its SDC
and adds those two lines. With placement estimates loaded beside the named
SPEF, the scenes took the estimates, which hide the miss (capture hold at
fast -0.046 ns on 1 endpoint instead of -0.156 ns on 65), so the stage
reads the extracted SPEF alone.

Fix
---

``flow/test_modes.tcl`` is a stage after the post-route rounds. It extracts
the routed database, loads func, shift, capture and mbist at the slow and
fast corners (eight scenes), repairs hold with the delay cells allowed,
legalizes the new cells and routes the changed nets again with the
post-route stage's procedures, now in ``flow/eco.tcl``. Setup is checked in
every scene while hold is repaired.

The post-route repair also lifts the ``test_mode`` case analysis while it
repairs slew and capacitance, as placement does, because ``scan_en`` is
constant under the functional constraints and its nets were never repaired
after the tree stage moved the root enable registers (4.4 ns of slew on
their ``SCE`` pins in r12b).

Trial
-----

The stage ran on r13's first post-route database (``5_2_round1.odb``) with
four threads. Figures are worst slack in ns with the failing endpoint count,
from the extracted SPEF before the repair and from a new extraction of the
stage's result:

.. list-table::
   :header-rows: 1

   * - scene
     - before
     - after
   * - func setup at slow
     - -0.336 (14)
     - -0.336 (14)
   * - func hold at slow and fast
     - met
     - met
   * - shift setup and hold
     - met
     - met
   * - capture hold at slow
     - -0.318 (35)
     - met
   * - capture hold at fast
     - -0.156 (65)
     - met
   * - mbist hold at slow
     - -0.318 (35)
     - met
   * - mbist hold at fast
     - -0.156 (65)
     - met

.. code-block:: text

    [INFO RSZ-0032] Inserted 142 hold buffers.
    test modes: 142 cells new or resized, 284 nets routed again
    test modes routed: 0 violations, 0 antenna nets, 2529 s

The remaining func and mbist setup miss is that of the post-route round,
which this stage does not repair. The stage was not judged by sign-off on
this trial; the first run that carries it is r14. The post-route stage with
the case analysis lifted was also started on r13's routed database: its
first round repaired the slew pins from 148 to 35 (flow view, before
routing the changes).
