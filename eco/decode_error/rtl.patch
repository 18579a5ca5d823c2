--- a/rtl/ice_apb.sv
+++ b/rtl/ice_apb.sv
@@ -154,6 +154,7 @@
   logic [31:0] coef_low;
   logic coef_hit;
   logic coef_half;
+  logic unmapped;
   logic coef_low_write;
   logic core_access;
   logic h_read;
@@ -162,6 +163,7 @@
 
   assign coef_hit = bus_addr[9];
   assign coef_half = bus_addr[0];
+  assign unmapped = !coef_hit && (bus_addr > ADDR_STATUS) && (bus_addr < ADDR_H_INDEX || bus_addr > ADDR_H_DATA3);
   assign coef_low_write = coef_hit && bus_write && !coef_half;
   assign h_read = !coef_hit && !bus_write && (bus_addr == ADDR_H_DATA0);
   assign core_access = (coef_hit && !(bus_write && !coef_half)) || h_read;
@@ -461,11 +463,13 @@
 
   // RESPONSE
   logic        plain_respond;
+  logic        decode_error;
   logic        rdata_load;
   logic [31:0] rdata_next;
   logic        rdata_clk;
 
   assign plain_respond = start && !core_access && !refuse;
+  assign decode_error = start && unmapped;
   assign respond = plain_respond || refuse || access_abort || access_done;
   assign rdata_load = start || access_abort || access_take;
 
@@ -501,7 +505,7 @@
     if (!prst_n) begin
       apb_pslverr <= 1'b0;
     end else if (respond) begin
-      apb_pslverr <= refuse || access_abort || (access_done && access_error);
+      apb_pslverr <= refuse || access_abort || (access_done && access_error) || decode_error;
     end else begin
       apb_pslverr <= 1'b0;
     end
