Incremental ECO routing on t8
=============================

``make top-eco`` on run t8 (p7's views, 6 threads, a scratch build) with the
route step made incremental: 9,138 of 67,406 signal nets routed again, 0 router
violations, sign-off's routing check passes. The earlier loss of untouched
wires came from ``extract_parasitics``, which rewrites every wire of the
database it reads; extraction now runs in a session of its own that writes
only the SPEF. DRT-1231 on an untouched net stopped the first route session;
the route now writes its database and a new session routes again (at most
three). Routing took 49 + 56 min, against 84 min for the old full reroute.

.. list-table:: Worst slack (ps), t8 against the ECO result (sign-off, --only timing,routing)
   :header-rows: 1

   * - Corner, mode
     - t8
     - After ECO
   * - SS func setup
     - -78.8
     - -102.1 (21 endpoints)
   * - FF func hold
     - -146.4
     - -32.2 (450)
   * - SS shift hold
     - -161.0 (flat)
     - -209.2 (404)
   * - FF shift hold
     - -169.3 (flat)
     - -199.9 (934)

Setup was +0.9 ps before routing: the SRAM taps reroute trunk clock nets, so
the later sessions repaired against estimated clocks. Slew misses fell from 173
to 42 pins at SS. The last edit of ``eco.tcl`` (the DRT-1231 parse moved into
the route step) has had only a syntax check. Not in ``make signoff``.
