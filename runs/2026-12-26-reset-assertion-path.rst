Reset assertion path
====================

``trig_valid`` clears asynchronously from the synchronized core reset, so a
fall of ``core_rst_n`` reaches the ``trig_valid`` port through the clear of
the reset synchronizer's second stage and the clear of the ``trig_valid``
flop. The timer leaves clear arcs out of its graph unless
``sta_preset_clear_arcs_enabled`` is set, and sign-off sets no such variable,
so this path had no figure. We built both levels from 6103bff in an empty
build folder (``make final-part abstract-part final-top``; the top's final
report reads WNS 0.000 and hold +0.230 ns, fast +0.074 ns) and ran ``make
reset-path-top`` on the final top. The session reads the layout as the top's
routed timing does: the partition by its timing view at the corner, a fresh
extraction with sign-off's capacitance factors, and the functional
constraints with their 5% derates.

Delays
------

.. list-table::
   :header-rows: 1

   * - Corner
     - Longest (ns)
     - Shortest (ns)
   * - slow, 1.08 V, 125 C
     - 4.649
     - 4.204
   * - fast, 1.32 V, -40 C
     - 1.870
     - 1.691

The shortest delay needs the hold exception on the raw reset ports lifted,
which the session does. OpenSTA itself (``sta``), on the top's final netlist
with the SPEF written by the slow session, found no path without the
variable and 4.65 ns with it, as the router's timer did.

The slow path, shortened::

    0.45 v _62308_/X (sg13g2_or2_1)
    0.71 v u_core_reset.u_sync.sync_out$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.97 v _36344_/X (sg13g2_or2_2)
    ... 16 buffers (rebuffer*, fanout*, load_slew*) on the synchronized reset
    4.16 v u_trig_fifo.trig_valid$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    4.65 v trig_valid (out)

Most of the delay (2.8 ns) is the buffer tree of the synchronized reset,
which repair built for the recovery checks of every flop that it clears.

Lead and constraint
-------------------

With the 5.2 ns output budget the receiver needs 9.85 ns, which the
Interface specification (Clocks and resets) and the Integration notes state
as a lead of 10 ns. We tried ``set_max_delay 10.0 -from [get_ports
core_rst_n] -to [get_ports trig_valid]`` in the functional constraints and
ran ``signoff run signoff/l0tp_top.toml --only sdc,exceptions,constrained``
on this layout (9 minutes)::

    FAIL  exceptions   2 of 3 items passed, 538 s
            fail paths: 1 of 9 exceptions match no path in any mode: set_max_delay at constraints/l0tp_top.func.sdc:8
    PASS  constrained  19 of 19 items passed, 539 s
    PASS  sdc          21 of 21 items passed, 539 s

The constraint was taken out again, so only the documents carry the lead.
With clear arcs enabled the existing one-period bound from the reset ports
also covers this path and reads -1.85 ns, because it counts the 5.2 ns of
output delay against 8.0 ns. Sign-off never sees that either.

Not checked
-----------

The layout after the kit-update ECO was not measured, and sign-off's own
extraction was not used. No timed simulation covers the path.
