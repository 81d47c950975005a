Run 203: the top laid out with last-read credits
=================================================

The credit change puts the selection of a group's reads in front of the
read enables, the credit count and the repair counters (design review,
R51). ``make top-final THREADS=4`` on commit 0ae2f9a laid out both levels on
the frozen floorplan in about 35 minutes on a loaded machine, and
``signoff run signoff/sanaga_fec.toml --only timing -j 4`` judged it::

    figures: period_ns=8.533 setup_slack_ns=0.52641 hold_slack_ns=0.095214 timed_endpoints=27309

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 183)
     - run 203
   * - setup slack, functional
     - +0.471 ns
     - +0.526 ns
   * - hold slack
     - +0.084 ns
     - +0.095 ns
   * - the flow's own worst slack at the end
     - 0.72 ns
     - 0.70 ns

All 8 timing checks passed. The rest of sign-off was left to the release
build (run 204).
