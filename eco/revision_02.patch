diff --git rtl/eie_revision.sv rtl/eie_revision.sv
--- rtl/eie_revision.sv
+++ rtl/eie_revision.sv
@@ -4,6 +4,6 @@ module eie_revision (
   output logic [7:0] revision
 );
 
-  assign revision = 8'h01;
+  assign revision = 8'h02;
 
 endmodule
diff --git tb/eie_engine_tb.sv tb/eie_engine_tb.sv
--- tb/eie_engine_tb.sv
+++ tb/eie_engine_tb.sv
@@ -22,7 +22,7 @@ module eie_engine_tb;
   localparam logic [12:0] REG_SLOT = 13'h0100;
   localparam logic [12:0] REG_WINDOW = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h45494501;
+  localparam logic [31:0] ID_VALUE = 32'h45494502;
 
   localparam int FREE = 0;
   localparam int LIVE = 1;
