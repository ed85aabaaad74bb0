Bench, coverage and mutants
===========================

signoff's function checks were run on the RTL of commit c02ff05 with the
bench as it grew. The last run used the bench of commit 3760d5c
(`signoff run signoff/hualien_lex.toml --only mutants`).

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all-module draw
     - control draw
     - lines / branches
     - survivors
   * - signoff-mutants (RTL before c02ff05)
     - 12 runs, first version
     - 26 of 30
     - 17 of 20
     - not run
     - 7
   * - signoff-mut2
     - commit e036f0f
     - 29 of 30
     - 18 of 20
     - 97.7% / 96.5%
     - 3
   * - signoff-final-fn
     - commit c032878
     - 29 of 30
     - 18 of 20
     - 98.7% / 97.6%
     - 3
   * - bench4-mutants
     - commit 3760d5c
     - 29 of 30
     - 19 of 20
     - 98.7% / 97.6% (run bench4-bench)
     - 2

The first run left seven survivors. The bench then gained a record of 65,804
tokens (tape index bit 16 of a closing bracket), more than 1,024 tapes of each
error class with counter checks, counters read after every core reset, records
sent through each lane alone (UTF-8 leads and escapes per lane) and an exact
beat-rate check in the steady part of the workload. Four survivors were caught
by those. Rated traffic with five arrays opened in step on every lane (case set
burst in test=unpadded, which must keep one beat per cycle) then caught the
lane's most-tokens bound: with the value states dropped from the bound the
lanes reach 512 beats in 538 cycles.

Two survivors remain, each with what is known of it:

- rtl/lex_distributor.sv:416, the reload value 15 of cut_recent becoming 14.
  cut_recent is the hold-off that keeps a cut record's lane from taking a new
  record, and it does not set the 16-cycle cut window. The lane's own
  cut-waiting flag reaches the distributor about six cycles after the cut and
  covers the case that needs the hold-off, so the only port difference is a
  new record taken onto that lane one cycle sooner. The interface
  specification gives no cycle at which a cut record's lane becomes free.
- rtl/lex_bist_collar.sv:80, the run bit stuck at 1 where the collar clears
  its active flag. The controller sends a start only while run is high, and
  the element register loads only on a start, so no port difference is known.
  signoff's equivalence proof of this mutant did not finish within its limit.

test=lanes also checks the cut window itself: with lane 0 alone holding the
oldest record open, no beat of a new record is taken before edge 17 after its
first beat. A cut one cycle early fails that check (shown on a hand-made copy
of the distributor). The check is a lower bound only.

A hand-made fault that removes the "lexer stopped" term of the cut rule (the
protocol model's case M3) is not caught. With 16-byte beats a lexing lane
returns a credit every 16 cycles, which restarts the cut window, and while the
head token waits for a row a stalled lexer stays stalled. The faulty cut can
therefore come at most 15 cycles early, in a state that the design would also
cut, with the same tape. The cycle at which the lexer stops is not visible at
the ports. The term stays covered only by the Murphi message model.
