Bench, coverage and mutants
===========================

signoff's function checks were run on the RTL of commit c02ff05 with the
bench as it grew. The last run used the bench of commit c032878
(`signoff run signoff/hualien_lex.toml --only lock,design,bench,coverage,mutants`).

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

The first run left seven survivors. The bench then gained a record of 65,804
tokens (tape index bit 16 of a closing bracket), more than 1,024 tapes of each
error class with counter checks, counters read after every core reset, records
sent through each lane alone (UTF-8 leads and escapes per lane) and an exact
beat-rate check in the steady part of the workload. Four survivors were caught
by those. The three that remain are open, each with what is known of it:

- rtl/lex_distributor.sv:416, the cut window's reload value 15 becoming 14.
  The cut then fires one cycle sooner. No port rule gives the exact cycle of a
  cut, so the bench cannot tell the two apart yet.
- rtl/lex_lane_loop.sv:220, the value states dropped from the lane's
  most-tokens bound. Whitespace in a value state then waits while the token
  FIFO is completely full. Tapes and order are unchanged and the rated
  workload never fills the FIFO.
- rtl/lex_bist_collar.sv:80, the run bit stuck at 1 where the collar clears
  its active flag. The controller sends a start only while run is high, and
  the element register loads only on a start, so no port difference is known.

A hand-made fault that removes the "lexer stopped" term of the cut rule (the
protocol model's case M3) was also not caught: at full size a lane that lexes
a long string returns a credit every 16 cycles, which restarts the cut window,
so the directed case cannot reach the early cut. The term stays covered only
by the Murphi message model.
