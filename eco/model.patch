--- a/model/eue_model.py
+++ b/model/eue_model.py
@@ -11,6 +11,10 @@
 WEIGHT_ROWS = 128
 WEIGHT_WORDS = 512
 LANES = 16
+REVISION = 2
+CAPS = REVISION << 8 | LANES
+SLOT_CAPS = 0
+SLOT_THRESHOLD = 1
 
 MASK32 = (1 << 32) - 1
 MASK48 = (1 << 48) - 1
@@ -231,6 +235,28 @@
         self.edge_states[tile][slot] = state
         self.load_count += 1
 
+    # Tile configuration window
+    # A write reaches every tile, so one threshold stands for all four.
+
+    def write_window(self, slot, value):
+        if slot == SLOT_THRESHOLD:
+            self.threshold = value & 0xFF
+
+    def read_window(self, slot):
+        if slot == SLOT_CAPS:
+            return CAPS
+        if slot == SLOT_THRESHOLD:
+            return self.threshold
+        return 0
+
+    # Core reset, which keeps the memories
+
+    def reset_core(self):
+        self.edge_count = 0
+        self.node_count = 0
+        self.load_count = 0
+        self.threshold = 0
+
     # Commands
 
     def clear(self):
--- a/model/README.rst
+++ b/model/README.rst
@@ -8,10 +8,15 @@
 weight words, the placement of edge ``e`` in tile ``e mod 4`` at slot
 ``e div 4``, and new states written in place so that a later pass reads them.
 The pruning threshold of the ECO revision is an argument of ``Engine`` (0 by
-default, which is the base revision). The model needs Python 3 and nothing
-outside its standard library.
+default, which is the base revision). In the ECO revision the engine also
+holds the tile configuration window: ``write_window`` and ``read_window`` give
+``CAPS`` with revision 2 in slot 0 and the threshold in slot 1, and
+``reset_core`` clears the threshold with the other core registers. The model
+needs Python 3 and nothing outside its standard library.
 
 ``gen_cases.py`` writes the test cases in ``tests/cases`` for the testbench.
+``gen_eco_cases.py`` writes the same cases and then those of the ECO revision,
+each with the threshold that its pass runs at.
 The cases use their own pseudo-random generator (SplitMix64), so that every
 Python release writes the same bytes.
 
@@ -27,3 +32,9 @@
 layout, the pass sequencing and the threshold, and then writes the cases into
 a temporary folder and compares them byte for byte with ``tests/cases``. It
 exits with 1 on any mismatch. ``--cases DIR`` compares another folder.
+
+``test_eco_model.py`` checks the configuration window, the threshold at and
+around feature 0, and the ECO cases, which it writes again and compares byte
+for byte. ``--base DIR`` names a checkout of the base revision: every base
+case must stand unchanged among the ECO cases, and on every case a threshold
+of 0 must give the base model's states and sums.
