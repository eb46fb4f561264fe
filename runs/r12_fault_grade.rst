r12: the fault grade's last fourteen faults
===========================================

The grade of the four patterns after BIST ended with fourteen faults that failed
it: thirteen undetected enable faults and one possibly detected write-enable
fault. Every one was traced through the RTL and the kit's macro behaviour. None
can be detected by a functional operation, and the possibly detected one can't
be given a known difference, so each now has a written reason in
``tests/cases/fault_reasons.txt`` and no pattern was added. Both runs below are
``make fault-grade`` at 8 jobs on the released layout's final netlist and chain
note, with the reasons of commit 945f4ee.

Why the enable faults escape
----------------------------

``A_REN`` held at 1 (five macros) matters only on a write, which then writes
through to ``A_DOUT``. The data-out register loads only on the edge after a
read, so the written-through word is never taken. ``A_MEN`` held at 1 on the BR
buffers adds reads only, because every BR write already raises ``men``, and the
request decoder takes ``dec_dout`` two edges after its own read, when the
register holds that read's word even where the enable gate also sets
``read_valid`` on idle cycles. ``rebuffer6288`` is not a pin-only cell. It drives
the shared ``port_men`` into both BR enable gates and into a bypass fold, which
counts only in test mode.

``u_profile3`` is different. Its write enable is shared with the other three
profiles, so ``A_MEN`` held at 1 makes every write of slots 0 to 2 land in it
too. Those words are rewritten by slot 3's antenna 0 before any read, because
the sequencer always runs slots in the order 0 to 3, and the same holds in pass
2. The same faults on ``u_profile0`` to ``u_profile2`` are detected, because a
later slot's writes land in their words after their own slot has written them.

``make formal-sram-faults`` proves the wrapper part of these reasons with PDR,
a fault-free and a faulty wrapper side by side on free inputs, and fails on its
two bad cases (see the property checks' README). The sequencer's slot order and
the consumers' timing are argued from the RTL, not proved.

The possibly detected fault
---------------------------

With ``A_WEN`` of ``u_rng_buf_a01`` held at 1, each sequencer read writes
through ``buffer_din``, which is the cancel unit's ``write_data``. That register
has no reset and loads only in cancellation sweeps. After reset the tone input
fills set A first and pass 1 reads the macro before any cancellation, so the
array and the lanes take the register's power-up value. The final netlist carries
that X into the sequencer and no record comes out:

.. code-block:: text

   netlist  r1_single: 2 records missing with an unknown handshake or record
   RTL      r1_single: record 2200000000000000 against 12003050000e8c28

The RTL run reads the same unknown words (every profile sum of the first pass is
X in it), but its comparisons on X take one branch, so it ends with a known done
record and no detection, and the grade called that detected. The grade now notes
the first unknown word that each data-out register loads in an RTL run, and a
difference after one that the fault-free run never loads counts as possibly
detected. The fault-free runs load none, and only this fault's runs load one.

Results
-------

.. list-table:: Fault grade of the patterns after BIST (524 collapsed faults)
   :header-rows: 1

   * - Figure
     - Before (commit 945f4ee)
     - After (commit 3c10ecb)
   * - Detected
     - 500
     - 500
   * - Not detected, with a reason
     - 23
     - 23
   * - Possibly detected, with a reason
     - 1
     - 1
   * - Without a reason
     - 0
     - 0
   * - RTL and netlist verdicts agreeing
     - 475 of 476
     - 476 of 476
   * - Wall time at 8 jobs
     - 1,272 s
     - 942 s
   * - Verdict
     - FAIL (the disagreement)
     - PASS

The ten inactive gating-term faults are among the 23 with a reason. The first run
shared the machine with the property checks, which explains its longer wall time.
Before the reasons, the released grade had 14 faults without one.

Not checked
-----------

The property check uses four words of memory, functional mode only. The enable
gates' output faults also hold ``A_MEN`` while ``A_BIST_EN`` changes, which the
wrapper's access rule forbids, and the RTL runs of those faults print that
assertion's failure, which the grade does not count. BIST may see them on
silicon, and no BIST or scan grade covers that. The RTL stand-in of an enable
gate input held at 1 also holds the output during BIST, unlike the gate. The
fault-free runs show unknown values on the profiles' ``A_DIN`` at some write
edges, which was not traced. The unknown-load rule has no bad case of its own in
make. It is seen to act only in the two runs above, where it turned this fault's
RTL verdict from detected to possibly detected. ``make fault-grade-bad`` after the
second run still failed as it should, with 244 faults that the whole list detects
failing without ``r2_set_b`` (155 s, RTL runs only).
