Bench, coverage and mutants
===========================

signoff's function checks were run on the RTL of commit c02ff05 with the
bench as it grew. The last run, bench-assert, used the bench of commit 2aad607
(`signoff run signoff/hualien_lex.toml --only bench,coverage,mutants --out
build/bench-assert/signoff -j 2`).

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
   * - bench-assert
     - commit 2aad607
     - 29 of 30
     - 19 of 20
     - 98.7% / 97.6%
     - 2, one of them proved to change no port

The first run left seven survivors. The bench then gained a record of 65,804
tokens (tape index bit 16 of a closing bracket), more than 1,024 tapes of each
error class with counter checks, counters read after every core reset, records
sent through each lane alone (UTF-8 leads and escapes per lane) and an exact
beat-rate check in the steady part of the workload. Four survivors were caught
by those. Rated traffic with five arrays opened in step on every lane (case set
burst in test=unpadded, which must keep one beat per cycle) then caught the
lane's most-tokens bound: with the value states dropped from the bound the
lanes reach 512 beats in 538 cycles.

The draw depends on the RTL alone, so bench-assert drew the same 50 mutants as
bench4-mutants, and every verdict is the same. Its bench runs took 7.4 s in
all (rtl_simulation_s). Two survivors remain:

.. code-block:: text

   note: survivor 27 (all): rtl/lex_distributor.sv:416: bit 0 of a constant inverted in 'cut_recent <= 4'd15;', in the logic of u_distributor.cut_recent (Yosys's $mux, pin B, bit 0 of 4)
   note: survivor 96 (control): rtl/lex_bist_collar.sv:80: u_reorder.g_bank[2].u_bank.u_collar.bist_run stuck at 1 as the condition of 'active <= 1'b0;', in the logic of u_reorder.g_bank[2].u_bank.u_collar.elem_q

Survivor 27 changes the reload value 15 of cut_recent to 14. cut_recent is
the hold-off that keeps a cut record's lane from taking a new record, and it
does not set the 16-cycle cut window. The lane's own cut-waiting flag reaches
the distributor about six cycles after the cut and covers the case that needs
the hold-off, so the only port difference is a new record taken onto that lane
one cycle sooner. The interface specification says that a lane is free once
the last beat of its record has been sent to it, but a cut record's last beat
is dropped and never sent, so no cycle at which a cut record's lane becomes
free is specified. The bench cannot check that cycle until the specification
gives it, and the mutant stays a survivor.

Survivor 96 is the collar's run test stuck at 1, so that the element register
of a reorder bank's collar no longer holds while run is low. It changes the
next state only in a state where run is low while the collar is active or
holds a start. The proof in tb/formal/bist_run.sby shows that no such state is
reachable, so the mutant changes no port. It takes the controller, the command
register in the lane field and one collar of each size as wired in the block,
with every other input free and reset at any time, and proves 32 distinct
assertions on the controller's and the collars' internal state by k-induction
(smtbmc z3, depth 12, about 2 s):

.. code-block:: text

   sby -f -d build/bench-assert/bist_run tb/formal/bist_run.sby
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Besides the main assertion (run low means an idle collar without a start), the
assertions follow each collar's address, read and write steps through every
March element against the controller's element counter, which makes the
property inductive. signoff's own proof starts from the whole block and did
not finish within its limit, so signoff still counts the mutant. The proof
fails on two planted controller faults, each in a copy of lex_bist_ctrl under
the build folder: a start sent without run (FAIL at step 7), and the last
element and drain cut to a few cycles, so that run falls while a collar is
still active (FAIL at step 8). A bounded run of the second fault to depth 30
with --keep-going also fails the main assertion, at step 22. A miter of the original bank collar and a
copy with survivor 96's change, on the same controller, also passed by
k-induction (scratch run under build/bench-assert/formal, not kept in the
project).

test=lanes also checks the cut window itself: with lane 0 alone holding the
oldest record open, no beat of a new record is taken before edge 17 after its
first beat. A cut one cycle early fails that check (shown on a hand-made copy
of the distributor). The check is a lower bound only.

Cut timing against the stopped lexer
------------------------------------

A hand-made fault that removes the "lexer stopped" term of the cut rule (the
protocol model's case M3) passed the bench of commit 3760d5c. With 16-byte
beats a lexing lane returns a credit every 16 cycles, which restarts the cut
window, so the faulty cut can come at most 15 cycles early, in a state that the
design would also cut, with the same tape. In the 16 cuts of test=cut that
leave a token in the tape, the faulty design moved the west port on in the
same cycle as the RTL, because the oldest record's lane or the cut lane's
backlog set the time of the cut.

The bench now bounds the cut from below at the ports. Once a token of the cut
record has reached the pool, only that record's tokens can fill its lane, and a
lane stops only with its three crossbar stage entries and at least three of
its four token FIFO entries full. The lexer therefore cannot stop before the
cycle after it reads the byte that ends the sixth token past the cut tape.
It reads a byte no earlier than 3 cycles after its beat is taken plus the
byte's place in the beat (Hualien-LEX design plan, section Pipeline and
latency). The cut rule must then hold for 16 cycles. The port can take the
second beat after the waiting one only once the waiting one has left the
input skid register, so that acceptance must not come earlier. Every cut tape
with at least one token is checked this way.

test=cut gained a case that makes the bound tight: the oldest record is held
back after two beats, a 496-token array leaves the tail one row, and the tail
(a string of 41 bytes then three numbers, repeated) has its ninth beat held for
120 cycles, so that its lexer reads that beat as soon as it arrives and stops
late in it. The copy of the RTL without the term was built in
build/bench-assert/rtl_m3.

.. list-table::
   :header-rows: 1

   * - held-oldest case, tail cut after 4 tokens
     - RTL
     - without the lexer-stopped term
   * - west port moves on (cycle)
     - 73004
     - 72991
   * - earliest legal cycle (lexer stops after byte 137)
     - 72998
     - 72998
   * - test=cut
     - pass, least margin 6 cycles
     - fail

.. code-block:: text

   BENCH FAIL at 93943.750 ns: tape of tag 01fe cut after 4 tokens: west port moved on at cycle 72991, before 72998, 16 cycles after its lexer could first stop at byte 138

The case adds 3,384 cycles to test=cut (75,336 in all). Built without
optimisation, the twelve runs took 45.9 s before and 45.8 s after, and test=cut
11.4 s and 11.9 s. The bound leaves cuts of tapes with no token unchecked,
because tokens of an earlier record may then fill the lane, and it rests on the
stage and FIFO depths of the plan.
