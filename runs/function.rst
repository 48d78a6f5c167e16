Testbench, coverage and mutants
===============================

Run ``fn4``: ``signoff run signoff/rfc.toml --only
lock,design,bench,mutants,coverage,goals`` on commit 4fb5f05 (RTL of
0644b6c), 8 cores, 3 min 55 s.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 20 s
  PASS  bench        12 of 12 items passed, 43 s
  PASS  coverage     3 of 3 items passed, 52 s
  PASS  mutants      2 of 2 items passed, 232 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_issue_rate=1 bench_issue_to_operand_cycles=5

=============================  ========  ===================
figure                         result    bar
=============================  ========  ===================
issue rate of the workload     1.000000  at least 1.0
issue to operand, no conflict  5 cycles  at most 8
lines covered                  100%      90%
branches covered               99.0%     90%
mutants caught, all modules    28 of 30  26 of 30
mutants caught, control logic  18 of 20  14 of 20
=============================  ========  ===================

How the figures moved
---------------------

=====================  ================  ================  ================
run                    issue rate        mutants (all)     mutants (control)
=====================  ================  ================  ================
first bench on RTL     0.981667          24 of 30          passed
second bench           0.999833          25 of 30          passed
``fn4``                1.000000          28 of 30          18 of 20
=====================  ================  ================  ================

The first workload lost 1.8% of its cycles to result ports held off while the
victim port and the buffer drain ran at one per cycle. The RTL then drained
victim data straight from the victim read port, gave each half of the banks
its own drain, and counted buffer entries certain to leave. The last lost
cycle came from the starvation hold, which held issue in the very cycle of the
starved port's handshake. The hold now follows the plan's wording (until the
port's handshake).

The first mutant draw left seven survivors. The bench gained exact probes of
the cache contents (a read paired with an uncached register of its bank shows
by its extra bank cycle whether the register is still cached), exact APB
completion edges, and directed traces for two victim choices in one cycle,
fills that may not take a dirty entry and evictions into a busy bank.

Survivors still standing
------------------------

These are listed as weaknesses of the bench. None was changed in the design.

- ``rtl/rfc_wbb.sv:125``, buffer entry 2 released before its drain: no port
  trace has shown a difference yet, and the bench has not shown that one
  exists.
- ``rtl/rfc_tag.sv:323``, a source found in both the cache and the buffer
  forwarded from the buffer: not shown at the ports either. The buffer entry
  may be retired in the same edge as the new tag is written, which would make
  it equivalent, but that is not proved.
- ``rtl/rfc_arb.sv:54`` and ``rtl/rfc_tag.sv:960`` in the control draw: not
  yet attempted.
