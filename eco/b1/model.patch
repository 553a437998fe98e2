--- a/model/README.rst
+++ b/model/README.rst
@@ -48,6 +48,11 @@
 plane. Of the status counters, only samples in, pixels out and frames are
 modelled, because the stall and error-cycle counters depend on timing.
 
+This copy models revision B1. STATUS bit 1 (WAITING) reads 1 for a tile that
+is enabled, not stopped and not inside a frame, which is the idle state that
+the model reaches between frames. IRQ_STATUS bit 24 (INPUT_SOF) is set by a
+stream that holds a sample with TUSER, and IRQ_MASK keeps bit 24.
+
 Timing
 ------
 
--- a/model/topaz_model.py
+++ b/model/topaz_model.py
@@ -39,7 +39,8 @@
 ID_VALUE = 0x544F5041
 TILES = 6
 SINKS = 9
-IRQ_BITS = 0x3F3F3F
+INPUT_SOF = 1 << 24
+IRQ_BITS = 0x3F3F3F | INPUT_SOF
 
 
 class ModelError(Exception):
@@ -323,6 +324,11 @@
     def enabled(self):
         return bool(self.registers[CTRL] & 1)
 
+    # the model reads registers only between frames, where a running tile is idle
+    @property
+    def waiting(self):
+        return self.enabled and not self.stopped and not self.inside_frame
+
     @property
     def width(self):
         return self.registers[WIDTH]
@@ -685,6 +691,8 @@
             if not write:
                 if word == ERROR:
                     return True, tile.error
+                if word == STATUS:
+                    return True, registers[STATUS] | tile.waiting << 1
                 return True, registers[word]
             if word == CTRL:
                 if data & 2:
@@ -790,6 +798,8 @@
 
         if samples and 1 not in self.route:
             raise ModelError("no sink takes the stream input, s_axis_tready stays low")
+        if any(sof for _, sof, _ in samples):
+            self.irq_status |= INPUT_SOF
         for index in range(TILES):
             tile_output(index)
 
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -14,9 +14,9 @@
 from topaz_checker import check_kernel  # noqa: E402
 from topaz_model import (  # noqa: E402
     BAD_ACCESS, CTRL, EARLY_SOF, ERROR, FRAME_LENGTH, FRAME_START, HEIGHT, ILLEGAL,
-    ILLEGAL_FLAG, INFO, LONG_LINE, MODE, NO_SOF, PIXEL_LENGTH, PIXEL_START, SCRATCH_BUSY,
-    SHORT_LINE, SLOT1_SCRATCH, STATUS, WIDTH, Cluster, ModelError, Tile, decode,
-    program_address, route_address, scratch_address, tile_address)
+    ILLEGAL_FLAG, INFO, IRQ_MASK_ADDRESS, IRQ_STATUS_ADDRESS, LONG_LINE, MODE, NO_SOF,
+    PIXEL_LENGTH, PIXEL_START, SCRATCH_BUSY, SHORT_LINE, SLOT1_SCRATCH, STATUS, WIDTH, Cluster,
+    ModelError, Tile, decode, program_address, route_address, scratch_address, tile_address)
 
 OUT0, OUT1, OUT2 = 0x4C0, 0x4C4, 0x4C8
 SMALL = [[1, 2, 3], [11, 12, 13], [21, 22, 23]]
@@ -563,7 +563,7 @@
 def test_running_tile_refuses_configuration():
     cluster = Cluster(2)
     cluster.access(True, tile_address(0, CTRL), 1)
-    assert cluster.access(False, tile_address(0, STATUS)) == (True, 0)
+    assert cluster.access(False, tile_address(0, STATUS)) == (True, 2)
     assert not cluster.access(True, tile_address(0, WIDTH), 8)[0]
     assert not cluster.access(True, route_address(0), 1)[0]
     assert not cluster.access(True, route_address(6), 1)[0]
@@ -573,6 +573,63 @@
     assert cluster.access(False, 0x0140) == (True, 1 << 16)
 
 
+def test_waiting_only_while_running_and_idle():
+    cluster = switch_cluster({0: 1, 6: 2}, {0: MARK.format(w(0, 0), 5)})
+    status = tile_address(0, STATUS)
+    assert cluster.access(False, status) == (True, 2)
+    assert cluster.access(False, tile_address(1, STATUS)) == (True, 1)
+    cluster.run(frame_samples(SMALL))
+    assert cluster.access(False, status) == (True, 2)
+    cluster.access(True, tile_address(0, CTRL), 0)
+    assert cluster.access(False, status) == (True, 1)
+    cluster.access(True, tile_address(0, CTRL), 1)
+    assert cluster.access(False, status) == (True, 2)
+    cluster.access(True, tile_address(0, CTRL), 2)
+    assert cluster.access(False, status) == (True, 1)
+
+
+def test_waiting_after_samples_without_sof():
+    cluster = switch_cluster({0: 1, 6: 2}, {0: MARK.format(w(0, 0), 5)})
+    cluster.run([(7, False, False), (8, False, True)])
+    assert cluster.access(False, tile_address(0, STATUS)) == (True, 2)
+    assert cluster.access(False, tile_address(0, ERROR)) == (True, NO_SOF)
+
+
+def test_waiting_not_read_inside_a_frame():
+    cluster = switch_cluster({0: 1, 6: 2}, {0: MARK.format(w(0, 0), 5)})
+    with pytest.raises(ModelError):
+        cluster.run(frame_samples(SMALL)[:4])
+    assert not cluster.tiles[0].waiting
+
+
+def test_input_sof_register_bits():
+    cluster = Cluster(2)
+    assert cluster.access(True, IRQ_MASK_ADDRESS, 0xFFFFFFFF)[0]
+    assert cluster.access(False, IRQ_MASK_ADDRESS) == (True, 0x013F3F3F)
+    assert cluster.access(True, IRQ_MASK_ADDRESS, 0xFE000000)[0]
+    assert cluster.access(False, IRQ_MASK_ADDRESS) == (True, 0)
+    assert cluster.access(False, IRQ_STATUS_ADDRESS) == (True, 0)
+
+
+def test_input_sof_set_by_a_start_of_frame_at_the_input():
+    cluster = switch_cluster({0: 1, 1: 1, 6: 2, 7: 5},
+                             {0: MARK.format(w(0, 0), 1), 1: MARK.format(w(0, 0), 2)})
+    cluster.run([(7, False, False), (8, False, True)])
+    assert cluster.access(False, IRQ_STATUS_ADDRESS) == (True, 0x0300)
+    cluster.run(frame_samples(SMALL))
+    assert cluster.access(False, IRQ_STATUS_ADDRESS) == (True, 0x01000303)
+    cluster.access(True, IRQ_STATUS_ADDRESS, 0xFEFFFFFF)
+    assert cluster.access(False, IRQ_STATUS_ADDRESS) == (True, 0x01000000)
+    cluster.access(True, IRQ_STATUS_ADDRESS, 0x01000000)
+    assert cluster.access(False, IRQ_STATUS_ADDRESS) == (True, 0)
+
+
+def test_input_sof_with_the_input_straight_to_the_output():
+    cluster = switch_cluster({8: 1}, {})
+    cluster.run([(1, True, True)])
+    assert cluster.access(False, IRQ_STATUS_ADDRESS) == (True, 0x01000000)
+
+
 # stream switch
 
 def switch_cluster(routes, kernels):
