Revision byte of the ID register from 0x01 to 0x02, in the RTL and in the top bench's expected ID

--- a/rtl/lre_regfile.sv
+++ b/rtl/lre_regfile.sv
@@ -41,7 +41,7 @@
 
   import lre_pkg::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C52_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4C52_4502;
 
   logic        data_write;
   logic [9:0]  data_addr;
--- a/tb/lre_top_tb.sv
+++ b/tb/lre_top_tb.sv
@@ -893,7 +893,7 @@
   task automatic check_reset_values(string where, bit core_configured);
     config_c value;
     value = defaults();
-    expect_reg(ID, 32'hFFFF_FFFF, 32'h4C52_4501, where);
+    expect_reg(ID, 32'hFFFF_FFFF, 32'h4C52_4502, where);
     if (core_configured)
       expect_reg(COMMIT, 32'hF, 32'h0, where);
     expect_reg(SNAPSHOT, 32'hF, 32'h0, where);
@@ -961,7 +961,7 @@
       expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
     end
     reg_write(ID, 32'h0);
-    expect_reg(ID, 32'hFFFF_FFFF, 32'h4C52_4501, "ID after a write");
+    expect_reg(ID, 32'hFFFF_FFFF, 32'h4C52_4502, "ID after a write");
     reg_write(STATUS, 32'hFFFF_FFFF);
     expect_reg(STATUS, 32'h1, 32'h0, "STATUS after a write");
     for (int i = 1; i < 9; i++) begin
