..
   ============================================================================
   synth-02.rst  Synthesis at high effort for the fast grade
   ============================================================================

=========================================
Run synth-02: Synthesis at High Effort
=========================================

Beside run clock-03, the netlist of run grade-01 was built again at the
synthesis tool's high effort, with release 2.0's clock plan, and laid out
through global routing in a clone of commit 610eb35. The aim was the logic
paths that missed in grade-01 without new registers.

=============================== ============= =============
Figure                          grade-01      synth-02
=============================== ============= =============
cells after synthesis           106,429       104,775
scan-counted cell area          1,716,262 um2 1,709,191 um2
setup WNS at slow, global route -0.589 ns     -0.592 ns
register-to-register endpoints  66            25
register-to-register WNS        -0.330 ns     -0.302 ns
SRAM-to-register endpoints      288           288
=============================== ============= =============

High effort took about five times as long and trimmed the logic paths only
by 0.03 ns, while the SRAM reads were unchanged. Run clock-03 closed the
logic paths through the flow's repair once the reads were fixed, so the
synthesis setting was left as it was.
