Formal r1: the allocator's count of cells in use
================================================

``top_wr_alloc`` counts the cells in use in each bank (``bank_cells``), adding
its pops and taking off the dequeues on the ``deq_`` pins, both registered
first (the specification, Write lanes and allocation). The top's bench cannot
see this count, and a mutant that inverts bit 0 of bank 6's count as it enters
the update survives it (Mutant alloc r1). ``make formal`` now proves
the rule for ``top_wr_alloc`` alone.

The proof
---------

``formal/wr_alloc_count_props.sv`` is bound into the module. It keeps its own
count per bank from the module's pins only: the pops on ``prefetch_pop`` and
the dequeues on ``read_valid`` and ``read_bank``, each registered once and
then added, with the same 9-bit width as ``bank_cells``. It asserts that
``bank_cells[b]`` equals that count for all eight banks at every edge after the
first reset. The inputs are free apart from a reset at the first edge, so the
rule holds for any sequence of pops and dequeues, wrap-around included.

The allocator's own assertions (``lane_has_bank`` and ``lanes_apart``) need
the whole top as their environment, so the script removes them and checks
that exactly the eight count assertions are left. Without that selection the
bound assertions were removed with them and the proof passed with nothing to
prove, which the mutant run below would have shown.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Result
     - Wall time
   * - ``wr_alloc_count.sby``, prove mode, depth 3
     - smtbmc yices
     - base case and k-induction pass
     - under 1 s
   * - The same on the mutant (``make formal-wr-alloc-refuses``)
     - smtbmc yices
     - fails in the base case, as required
     - 0.9 s
   * - ``make formal`` (free list, link queue, count, both refusals)
     - yices and z3
     - pass
     - 39.9 s

The mutant's failing line::

    engine_0.basecase: ##   0:00:00  Assert failed in top_wr_alloc: u_count_props.g_bank[6].bank_count

The mutant copy is made by ``sed`` on the update line, giving
``(b == 6 ? bank_cells[b] ^ 9'd1 : bank_cells[b]) + 9'(popped[b]) - 9'(dequeued[b])``,
and the target checks that the copy differs from the RTL.

Not proven
----------

``cells_total``, from which the average of the eight banks is taken, was not
proven equal to the sum of the counts. That needs an environment in which no
count wraps (a bank holds 256 cells, and only cells in use are dequeued). A
try with those two assumptions on yices ran its induction step for 30 minutes
without an answer and was stopped. No cover run was made, since the proof's
inputs are free and need no reachability check. The mutant check of the
sign-off command was not run again.
