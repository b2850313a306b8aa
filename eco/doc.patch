diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -214,7 +214,7 @@
    * - 30
      - 1 when the frame packet had the wrong length
    * - 31
-     - 0
+     - 1 when the syndrome weight is 288 or more, that is when one check in eight or more is unsatisfied
    * - 43:32
      - Syndrome weight, 0 to 2,304
    * - 63:44
@@ -229,6 +229,9 @@
 shifts. The weight is always even, because each block row meets every bit once, so the four rows' counts all have the
 parity of the number of hard 1s.
 
+Bit 31 is the high-error flag. It is set for a weight of 288 or more, so a frame of weight 286 has it clear and one of
+weight 288 has it set. It is derived from the weight field of the same status word and has no setting of its own.
+
 Shared resources and order
 ==========================
 
diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -447,6 +447,10 @@
 two finished frames' statuses still wait for the output. The queue keeps the weights in an array of their own beside
 the other status fields.
 
+The output unit sets status bit 31, the high-error flag, when the weight at the head of the queue is 288 or more. The
+flag is part of the status beat, so both registers of bit 31, the output register and the skid register behind it,
+take it on their new-beat side, and a beat that the output register holds under back-pressure keeps its bit 31.
+
 Output
 ------
 
