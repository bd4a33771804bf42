The model's settings after core_rst_n take the distance table {8, 16, 32, 64}.

--- a/model/axinite_model.sv
+++ b/model/axinite_model.sv
@@ -25,10 +25,10 @@
       lambda = 0;
       direction_enable = 8'hFF;
       distance_enable = 4'hF;
-      distance[0] = 4;
-      distance[1] = 8;
-      distance[2] = 16;
-      distance[3] = 32;
+      distance[0] = 8;
+      distance[1] = 16;
+      distance[2] = 32;
+      distance[3] = 64;
       version = 0;
     endfunction
 
