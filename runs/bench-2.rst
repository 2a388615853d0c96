bench-2: the parity mutant caught
=================================

bench-1 left a mutant of ``u_filter`` alive that takes a way's parity error as
no hit: every word that the function or the BIST writes to the filter has even
parity, so no run reached a parity error. The filter macro's model now has a
fault hook, off unless the ``+filter_fault_*`` plusargs name a word and a bit.
It sets that bit to 1 half a cycle after every write of the word, as a stuck
cell would, in the instance whose path names the bank. A one-time flip was not
enough, since the filter rewrites a word that it ignores. The ``csr`` run now
ends with two such faults, one in way 1 of bank 1 and one in way 0 of bank 2,
and checks what the interface note gives: a hit, one spare invalidation for the
line, the store committed after the acknowledge, ``ERROR`` reading exactly bit
4 and ``COUNT[7]`` one higher.

.. list-table::
   :header-rows: 1

   * - run
     - faults
     - mutants, all modules
     - mutants, control
     - lines, branches
   * - bench-1
     - none
     - 28 of 30
     - 20 of 20
     - 99.7%, 97.6%
   * - bench-2a
     - way 1 only
     - 28 of 30 (the way 0 parity term survives)
     - 20 of 20
     - 99.7%, 97.6%
   * - bench-2
     - one in each way
     - 29 of 30
     - 20 of 20 (2 more proved equivalent)
     - 99.7% (761 of 763), 97.6% (407 of 417)

Both runs were ``--only design,bench,coverage,mutants`` of the sign-off command
on commit 2ce5cc9. ``--only gatesim`` on the frozen layout then passed 24 of 24
items with the new ``csr`` run, and the run also passed four-state in our own
simulator on both netlists. The ``csr`` run fails without its plusargs, and
three hand-made filter mutants (parity not taken as a hit, the way 0 term
removed, ``ERROR`` bit 4 never set) each fail it.

The surviving mutant, an inverted clock at entry 4's field gate in
``u_pending_table``, gave identical output traces to the RTL in all twelve runs
(``tests/cases/trace_diff.sh``), and a trace with that gate's enable tied high
differs, as it must. That shows equivalence over these runs only
(``doc/verification.rst``, Coverage and mutants).

Not run: a new thirteenth bench run, since the sign-off command allows twelve
(a copy with thirteen failed ``bench/runs: 13 runs (at most 12)``). The fault
hook covers a stuck cell only, so an allocate clearing the error, a way with
the line winning over a way with an error, and errors in both ways of one set
are stated in the interface note but reached by no run.
