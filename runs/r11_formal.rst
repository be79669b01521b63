Proofs of the halo link
=======================

Run v1 is the first run of the SBY proofs of the halo link on the RTL of release 1.0. The RTL was frozen at commit 87fd1f2, which also added the proofs, and ``git diff 87fd1f2 -- rtl formal`` is empty on the commit of this run (b26131c), so the proofs ran on the released RTL with the harnesses of that commit. The release run itself did not run them.

The run was ``make formal``, held to four cores. The target runs the nine tasks one after another, each as one ``sby`` process with one ``smtbmc z3`` engine, and stops at the first task that does not pass. ``sby`` exits with 0 only on a pass, so an undecided proof or an unreached cover fails the run. The whole target took 5 minutes 23 seconds and exited with 0.

Results
-------

Every task passed. The properties and harnesses are described in *Formal proofs of the halo link*, and the times of that document's Results section are given beside this run's for comparison. The counts are of the assertions, assumptions and cover statements in each task's prepared model.

.. list-table::
   :header-rows: 1

   * - Task
     - Assertions, assumptions, covers
     - Verdict
     - Time, this run
     - Time, earlier
   * - ``halo_credit.sby prove``
     - 17, 0, 0
     - proved, induction length 1
     - 0 s
     - 1 s
   * - ``halo_credit.sby cover``
     - 0, 0, 1
     - reached at step 15
     - 0 s
     - 1 s
   * - ``halo_hop.sby prove``
     - 5, 1, 0
     - proved, induction length 2
     - 0 s
     - 1 s
   * - ``halo_link.sby structure``
     - 56, 10, 0
     - proved, induction length 1
     - 5 s
     - 19 s
   * - ``halo_link.sby credits``
     - 36, 66, 0
     - proved, induction length 1
     - 50 s
     - 78 s
   * - ``halo_link.sby words``
     - 17, 102, 0
     - proved, induction length 1
     - 29 s
     - 74 s
   * - ``halo_link.sby window``
     - 23, 119, 0
     - proved, induction length 1
     - 51 s
     - 149 s
   * - ``halo_link.sby addresses``
     - 6, 142, 0
     - proved, induction length 1
     - 123 s
     - 417 s
   * - ``halo_link.sby cover``
     - 0, 10, 2
     - both reached, at steps 12 and 23
     - 58 s
     - 233 s

The last lines of each task's log:

.. code-block:: text

   [../build/formal/credit_prove] summary: successful proof by k-induction.
   [../build/formal/credit_prove] DONE (PASS, rc=0)
   [../build/formal/credit_cover] summary:   reached cover statement halo_credit_harness._witness_.check_344 at halo_credit_harness.sv:126.7-126.104 step 15
   [../build/formal/credit_cover] DONE (PASS, rc=0)
   [../build/formal/hop_prove] summary: successful proof by k-induction.
   [../build/formal/hop_prove] DONE (PASS, rc=0)
   [../build/formal/link_structure] summary: successful proof by k-induction.
   [../build/formal/link_structure] DONE (PASS, rc=0)
   [../build/formal/link_credits] summary: successful proof by k-induction.
   [../build/formal/link_credits] DONE (PASS, rc=0)
   [../build/formal/link_words] summary: successful proof by k-induction.
   [../build/formal/link_words] DONE (PASS, rc=0)
   [../build/formal/link_window] summary: successful proof by k-induction.
   [../build/formal/link_window] DONE (PASS, rc=0)
   [../build/formal/link_addresses] summary: successful proof by k-induction.
   [../build/formal/link_addresses] DONE (PASS, rc=0)
   [../build/formal/link_cover] summary:   reached cover statement halo_link_harness._witness_.check_1320 at halo_link_harness.sv:605.7-605.76 step 12
   [../build/formal/link_cover] summary:   reached cover statement halo_link_harness._witness_.check_1316 at halo_link_harness.sv:604.7-604.64 step 23
   [../build/formal/link_cover] DONE (PASS, rc=0)

No task's log has a warning, and the front end read every task with 0 errors and 0 warnings. The tools were SBY 0.68, Yosys 0.69 and Z3 4.13.3.

Not covered
-----------

The proofs hold for the link's logic under the abstract sender and window of their harnesses. What they leave out (the real senders' credit taking, the transmitter's capture path, the sequencer's window, later passes and resets in mid-pass, and tag checking) is listed in *Formal proofs of the halo link*, section What is not proved. The checks on broken harnesses in that document were not run again in this run.
