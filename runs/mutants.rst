Mutants
=======

The sign-off command's mutants check at commit ``c5e91ff``, each level with its own
output folder, four threads.

========  =======================  =======================  ========
Level     All (bar 26 of 30)       Control (bar 14 of 20)   Verdict
========  =======================  =======================  ========
bank      27 of 30                 19 of 20                 pass
top       28 of 30                 20 of 20                 pass
========  =======================  =======================  ========

The request queue is simulated as written, with no mutant inside. Verilator 5.046, which
the check uses, gives a wrong value for Yosys's rewrite of the queue's lane write (a
part-select lying partly below bit 0), so every run that writes a line failed with no
mutant on. The queue's own faults are covered only by the bench's injected-fault table.

Before the bench's later checks the top caught 21 of 30. The survivors that remain, and
why no test of the top catches them:

- Top, the tag pipeline's row, NRU and hit registers loaded every cycle instead of at TR.
  They are read only from TC to TW of their own slot, and the macros' outputs change only
  at the next read, which comes at the earliest at the edge that ends TW. A copy of the
  RTL with the fault in all eight banks passes all eleven runs.
- Top, the bank's AW valid hold term stuck at 0. The top's two-entry slice drops its ready
  only while it holds two AWs, and a bank has at most two writes outstanding, so no bank
  ever presents an AW against a full slice.
- Bank, a non-allocating write's acknowledgment waiting for line slot 0 while slot 1 is
  free. The acknowledgment still leaves once slot 0 frees; the specification bounds
  neither that time nor the response order.
- Bank, two mutants of the bank's ``rsp_port`` output. The top leaves that output
  unconnected, and the bench reaches the bank only through the top's ports. A bench of
  the bank alone would see them.
- Bank, the reset of the pipeline's TR flag lost. The flag loads the issue signal, which
  is low while the bank clears its sets, from the first reset edge on; the minimum reset
  length makes the reset redundant.
