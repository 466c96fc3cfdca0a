Mutants
=======

The sign-off command's mutants check in the whole runs of bank run 34 (commit ``55ba0cf``) and top run TP20
(commit ``7b69667``), once more at the top alone after the hazards test was extended (``signoff run
--only mutants``, commit ``795837d``), and in the whole run of top run TP26 (commit ``5ba2be9``), whose two
survivors are the two at the top below.

========  =======================  =======================  ========================
Level     All (bar 26 of 30)       Control (bar 14 of 20)   Run
========  =======================  =======================  ========================
bank      27 of 30                 19 of 20                 whole run, bank run 34
top       27 of 30 (1 equivalent)  20 of 20                 whole run, TP20
top       28 of 30 (1 equivalent)  20 of 20                 --only mutants, 795837d
top       28 of 30 (1 equivalent)  20 of 20                 whole run, TP26
========  =======================  =======================  ========================

The request queue is simulated as written, with no mutant inside. Verilator 5.046, which
the check uses, gives a wrong value for Yosys's rewrite of the queue's lane write (a
part-select lying partly below bit 0), so every run that writes a line failed with no
mutant on. The queue's own faults are covered only by the bench's injected-fault table.

The survivors of these runs, and why no test catches them:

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
- Top, in TP20's whole run, the response crossbar's single-beat flag of a bank's younger slot taken from slot 0
  in the second matching round, for bank 1 and port 1 (``'!offer_older_q[b]' stuck at 0 in pair_single``). A
  four-beat read can then be marked single and its port granted again under it. The random traffic of the
  bench rarely made that pairing on that bank and port. The hazards test now walks every bank and idle port
  with a one-beat acknowledgment and a read offered together, in both slot orders (commit ``795837d``); on a
  copy of the RTL with the mutant it fails in both simulators. In sign-off's run at that commit (26 December 15:27, 6 minutes) the
  extended hazards run caught it.
