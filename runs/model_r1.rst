Protocol models r1
==================

``make model`` ran both Murphi models in rumur (``cc -O2 -mcx16``, two
threads).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 122,924
     - 380,756
     - 4 s
     - No error found
   * - pipeline
     - 123,983
     - 411,908
     - 10 s
     - No error found

Banks hold 2 cells, not the planned 3. At 3 cells the message model passed 7
million states and the pipeline 12 million without finishing in five minutes;
one pipeline run at 3 cells reached 19 million states in 25 minutes with no
error and was stopped. At 2 cells a free list never holds two cells, and a
freed cell never meets a free-list read in flight, so that case is not
checked. Every cover point of both models was reached.

Counterexamples met on the way, each now a rule of the specification:

* Deciding the refill with the grant first but the direct enqueue with the
  response first lost a cell (6,815 states). Both decisions must take the
  same order.
* Without forwarding from the link-write queue, a refill read a link word
  never written (28,202 states): the response came two cycles before the
  grant. The ``race`` bench run covers offsets around the grant.
* Granting a filled head slot behind a reserved one broke queue order
  (12,069 states).
* With the pipeline as specified, forwarding from the partition's ``lw_`` pins
  and the top's input stage was never needed. They stay as margin.

The model with forwarding from the link-write queue removed failed with
"model pipeline: FAILED" after 42,199 states, which shows the target fails on
a broken protocol.
