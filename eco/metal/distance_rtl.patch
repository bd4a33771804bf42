The reset configuration's distance table becomes {8, 16, 32, 64}.

--- a/rtl/top/candidate_intake.sv
+++ b/rtl/top/candidate_intake.sv
@@ -42,7 +42,7 @@
   input  logic [1:0]               version_release_index
 );
 
-  localparam logic [4*DISTANCE_BITS-1:0] DEFAULT_DISTANCE = {10'd32, 10'd16, 10'd8, 10'd4};
+  localparam logic [4*DISTANCE_BITS-1:0] DEFAULT_DISTANCE = {10'd64, 10'd32, 10'd16, 10'd8};
 
   // packet held for processing
   logic         pending_valid;
