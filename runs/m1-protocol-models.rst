==================================
M1: Murphi models of the miss path
==================================

The two models in ``proto/`` were run with ``make model`` (``proto/run.sh``,
4 threads, C compiled with -O2 -mcx16) before the miss unit's RTL was
written.

========================= ============ ======== =========================
Model                     States       Time     Result
========================= ============ ======== =========================
miss_messages.m           6,272,820    155 s    no error
bank_pipeline.m           109,909      21 s     no error
========================= ============ ======== =========================

``proto/run.sh --faults`` planted five faults in the message model (waiting
misses stop matching, no match on entry, install ignores the way that holds
the line, each bank chooses its own way, one slot write port) and six in the
pipeline model. Each was found, so the properties are not vacuous.

The pipeline model found one fault in the planned release rule. A fill buffer
freed a fixed three cycles after its tag write can drop a beat that attached
at w+1 while the single forward path served another port at w+2. The buffer
is now released only once no miss entry is attached to it, and it matches
misses through w+2. The miss unit follows that rule, and the bench runs the
case as P1 in ``test=protocol``.

Not covered by the models: bursts (each AR is one beat), configuration
writes, resets, sweeps, the offset cache and the lanes (one fill step ends
with a good or failed line), early per-quarter forwarding and a failure of
one half alone. The pipeline model holds two lines, because three did not
finish within five minutes.
