deliberate test bug: the ECO patch loses its RTL part and keeps the model part, so the
copy's LLR lanes still saturate at -32 while its vectors come from the patched model.
The ECO configurations' bench must fail on the first -32 of the base.

--- a/eco/eco1.patch
+++ b/eco/eco1.patch
@@ -2,27 +2,6 @@
 for ext_llr and for the extrinsic banks that the next pass subtracts. The reference model
 and its tests change with it. Applied by make to the copy in build/eco1/src.
 
---- a/rtl/dsd_llr_lane.sv
-+++ b/rtl/dsd_llr_lane.sv
-@@ -124,15 +124,15 @@
-     prior1_s4 <= prior1_s3;
-   end
- 
--  // stage 5: extrinsic, saturated to 6 bits
-+  // stage 5: extrinsic, saturated to -31..31
-   logic [11:0] difference0;
-   logic [11:0] difference1;
- 
-   function automatic logic [5:0] saturate(input logic [11:0] value);
-     if ($signed(value) > 12'sd31) begin
-       saturate = 6'd31;
--    end else if ($signed(value) < -12'sd32) begin
--      saturate = 6'b100000;
-+    end else if ($signed(value) < -12'sd31) begin
-+      saturate = 6'b100001;
-     end else begin
-       saturate = value[5:0];
-     end
 --- a/model/dsd_model.py
 +++ b/model/dsd_model.py
 @@ -51,6 +51,11 @@
