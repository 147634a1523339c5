Runs
====

One line a run that decided something. Figures are from the slow corner unless a column says otherwise. Each run
has a short record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
