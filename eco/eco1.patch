ECO 1 of release 2.1: the LLR lanes saturate the extrinsic to -31..31 instead of -32..31,
for ext_llr and for the extrinsic banks that the next pass subtracts. The reference model
and its tests change with it. Applied by make to the copy in build/eco1/src.

--- a/rtl/dsd_llr_lane.sv
+++ b/rtl/dsd_llr_lane.sv
@@ -124,15 +124,15 @@
     prior1_s4 <= prior1_s3;
   end
 
-  // stage 5: extrinsic, saturated to 6 bits
+  // stage 5: extrinsic, saturated to -31..31
   logic [11:0] difference0;
   logic [11:0] difference1;
 
   function automatic logic [5:0] saturate(input logic [11:0] value);
     if ($signed(value) > 12'sd31) begin
       saturate = 6'd31;
-    end else if ($signed(value) < -12'sd32) begin
-      saturate = 6'b100000;
+    end else if ($signed(value) < -12'sd31) begin
+      saturate = 6'b100001;
     end else begin
       saturate = value[5:0];
     end
--- a/model/dsd_model.py
+++ b/model/dsd_model.py
@@ -51,6 +51,11 @@
     return np.clip(value, -32, 31)
 
 
+def saturate_extrinsic(value):
+    # symmetric, because -32 has no negation in six bits
+    return np.clip(value, -31, 31)
+
+
 # gray map of the step d = (s' - s) mod 4, indexed [s, s']
 STEP = (np.arange(STATES)[None, :] - np.arange(STATES)[:, None]) % STATES
 BIT0 = np.array([0, 1, 1, 0])[STEP]
@@ -135,7 +140,7 @@
     posterior = np.asarray(posterior, dtype=np.int64)
     previous = np.asarray(previous, dtype=np.int64)
     bound(fits(posterior, 6), "posterior exceeds 6 bits")
-    bound(fits(previous, 6), "extrinsic exceeds 6 bits")
+    bound(np.abs(previous) <= 31, "extrinsic outside -31..31")
     return posterior - previous
 
 
@@ -253,7 +258,7 @@
 
     gamma = branch_metrics(metrics, priors[..., 0], priors[..., 1])
     full = llr(alpha[:, :SYMBOLS], gamma, beta)
-    extrinsic = sat6(sub12(full, priors))
+    extrinsic = saturate_extrinsic(sub12(full, priors))
 
     stored = None
     if store:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -38,8 +38,12 @@
         self.assert_equal_array(dsd_model.sat6(np.array([-40, -33, -32, -31, 0, 30, 31, 32, 40])),
                                 [-32, -32, -32, -31, 0, 30, 31, 31, 31])
 
+    def test_extrinsic_saturation(self):
+        self.assert_equal_array(dsd_model.saturate_extrinsic(np.array([-40, -33, -32, -31, 0, 30, 31, 32, 40])),
+                                [-31, -31, -31, -31, 0, 30, 31, 31, 31])
+
     def test_prior_subtraction(self):
-        self.assert_equal_array(dsd_model.prior([31, -32, 5, 0], [-32, 31, 2, -7]), [63, -63, 3, 7])
+        self.assert_equal_array(dsd_model.prior([31, -32, 5, 0], [-31, 31, 2, -7]), [62, -63, 3, 7])
 
     def test_forward_tie(self):
         gamma = dsd_model.branch_metrics([0, 0, 0, 0], 0, 0)
@@ -93,7 +97,7 @@
         result = dsd_model.run_pass(rotating(200))
         expected_llr = np.tile([200, -200], (256, 1))
         expected_llr[0] = (0, 0)
-        expected = np.tile([31, -32], (256, 1))
+        expected = np.tile([31, -31], (256, 1))
         expected[0] = (0, 0)
         self.assert_equal_array(result.llr, expected_llr)
         self.assert_equal_array(result.extrinsic, expected)
@@ -161,7 +165,7 @@
         result = dsd_model.run_pass(metrics, priors)
         self.assertEqual(result.extrinsic.shape, (3, 256, 2))
         self.assert_equal_array(result.extrinsic[0], rotating_extrinsic())
-        self.assert_equal_array(result.extrinsic[1, 1:], np.tile([31, -32], (255, 1)))
+        self.assert_equal_array(result.extrinsic[1, 1:], np.tile([31, -31], (255, 1)))
         self.assert_equal_array(result.extrinsic[2, 14], [10, 10])
 
 
@@ -171,6 +175,8 @@
         with self.assertRaises(dsd_model.BoundError):
             dsd_model.prior([32], [0])
         with self.assertRaises(dsd_model.BoundError):
+            dsd_model.prior([0], [-32])
+        with self.assertRaises(dsd_model.BoundError):
             dsd_model.run_pass(np.full((256, 4), 256))
         with self.assertRaises(dsd_model.BoundError):
             dsd_model.run_pass(rotating(10), np.full((256, 2), 64))
@@ -241,6 +247,9 @@
     def test_sat6_off_by_one(self):
         self.assert_caught("sat6", lambda value: np.clip(value, -32, 32))
 
+    def test_extrinsic_saturated_at_minus_32(self):
+        self.assert_caught("saturate_extrinsic", lambda value: np.clip(value, -32, 31))
+
     def test_comparison_without_wrap(self):
         self.assert_caught("ge10", lambda a, b: dsd_model.wrap10(a) >= dsd_model.wrap10(b))
 
