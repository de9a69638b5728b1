Reference model check
=====================

The reference model (``tb/hje_model_pkg.sv``) is the scoreboard of the testbench, so it is checked on
its own before it judges the RTL. The small bench ``hje_model_check`` runs the model on the two cases
of findings R1 and R2 of the design review (Design review, Findings of the first review). Each case is
run with both fixes in, then with the spill flags taken out (``without_spill_flags``), then with rank
forwarding taken out (``without_rank_forwarding``). The result set of every variant is compared with a
direct join of the build and probe relations, which does not use the hash table at all.

The R1 case builds 16,384 distinct random keys with the reset salt (0x9E37_79B1), which puts 2,089 keys
into the fullest sub-bank, and probes every key once. The R2 case builds 256 pairs of equal keys and
256 pairs of distinct keys with one home slot, each pair adjacent in its sub-bank's stream, and
probes every key once.

Command
-------

Run these from the repository root::

    verilator --binary --timing -Wno-fatal --top-module hje_model_check \
        tb/hje_model_pkg.sv tb/hje_model_check.sv --Mdir build/bench/model -o hje_model_check
    build/bench/model/hje_model_check

The four-state simulator named in ``tools/`` prints the same lines.

Output
------

.. code-block:: text

    R1 case: salt 9e3779b1 puts 2089 keys in the fullest sub-bank
    R1: 16384 build tuples, 16384 probes, 16384 expected results
    R1 fixed:                   fullest sub-bank 2048, spilled 105, empty ranks 0, results 16384, differences 0
    R1 without spill flags:     fullest sub-bank 2048, spilled 105, empty ranks 0, results 16279, differences 105
    R1 without rank forwarding: fullest sub-bank 2048, spilled 105, empty ranks 0, results 16384, differences 0
    R2 case: 256 duplicate pairs and 256 pairs of keys with one home slot
    R2: 1024 build tuples, 768 probes, 1024 expected results
    R2 fixed:                   fullest sub-bank 128, spilled 0, empty ranks 0, results 1024, differences 0
    R2 without spill flags:     fullest sub-bank 128, spilled 0, empty ranks 0, results 1024, differences 0
    R2 without rank forwarding: fullest sub-bank 128, spilled 0, empty ranks 512, results 512, differences 512
    MODEL PASS

Reading the results
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - fixes in
     - without spill flags
     - without rank forwarding
   * - R1 (16,384 expected)
     - 16,384
     - 16,279
     - 16,384
   * - R2 (1,024 expected)
     - 1,024
     - 1,024
     - 512

With both fixes in, the model gives exactly the direct join in both cases. Without spill flags, the 105
keys that the fullest sub-bank refused for capacity are never looked up, because their windows are not
full, and their 105 results are lost. Without rank forwarding, the second tuple of every pair in the
R2 case overwrites the rank that the first one has just chosen, so 512 ranks stay empty and one result
of each pair is lost. Each case loses nothing when only the other fix is taken out, which shows that
the two cases separate the findings. "Empty ranks" counts ranks below a sub-bank's key count whose
dense entry still holds the empty marker after the place pass.

The check was also seen to fail. With the probe's overflow lookup tied to a full window in the fixed
model, the R1 case differs by 105 results and the bench prints ``MODEL FAIL``. With the place pass's
pending write kept in the fixed model as well, the R2 case differs by 512 results and the bench prints
``MODEL FAIL``.

Limits
------

The model issues place tuples in pairs by their order within a sub-bank. The RTL pairs tuples by the
cycle in which they reach the sub-bank, so the model without rank forwarding shows which results can
be lost, not how many the RTL would lose in a given run. The model with both fixes in does not depend
on the pairing, and that is the form the testbench uses.
