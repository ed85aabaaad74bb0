Protocol models
===============

`make model` runs two rumur models of record order, the shared row pool and
the cut rule (model/murphi). The first version of the rule failed in the
message model with a deadlock and token loss, two needless cuts and a needless
discard:

- A cut flushed the whole lane, including the last tokens of an earlier,
  finished record still waiting for a row. That tape never ended and the east
  port stopped for good.
- A cut fired while the oldest record still had a token in its lane's FIFO that
  would complete a row, and while the waiting lane was still lexing a beat
  without tokens.
- A full order queue discarded the next record at once, also under east
  back-pressure alone.
- A cut could close a row that still belonged to the earlier record.

With the corrected rule (model/murphi/README.rst) the message model explores
6,754,737 states with no error in about 260 s on 2 threads, and the cycle model
passes to a bound of 12 cycles (381,281 states, 94 s). No cut is reachable
within those 12 cycles, so the cycle model does not check the cut's timing.
The RTL of commit c02ff05 implements the corrected rule, and the bench's
test=cut and test=lanes runs hold each counterexample as a directed case.
Before that change, dataflow runs of the same situations dropped 70 to 84
records under back-pressure and cut earlier records; after it they drop none.
