Functional ECO of release 1.1: hold the ten SRAMs' chip and write enables off
while scan_en is high. Applied with patch -p1 to a copy of rtl/ by eco/rules.mk.

--- a/rtl/crake_object_store.v
+++ b/rtl/crake_object_store.v
@@ -2,6 +2,7 @@
 
 module crake_object_store (
     input          clk,
+    input          scan_en,
     input  [7:0]   bank_enable,
     input  [7:0]   bank_write,
     input  [63:0]  bank_address,
@@ -16,7 +17,8 @@
             wire [127:0] bank_read;
 
             crake_sram_256x128 u_bank (
-                .clk   (clk),
+                .clk     (clk),
+                .scan_en (scan_en),
                 .ce    (bank_enable[b]),
                 .we    (bank_write[b]),
                 .addr  (bank_address[8 * b +: 8]),
--- a/rtl/crake_oce.v
+++ b/rtl/crake_oce.v
@@ -132,6 +132,7 @@
     ) u_pose_store (
         .clk           (clk),
         .rst_n         (core_rst_n),
+        .scan_en       (scan_en),
         .read_request  (pose_request),
         .read_buffer   (pose_buffer),
         .read_address  (pose_address),
@@ -159,6 +160,7 @@
 
     crake_object_store u_object_store (
         .clk          (clk),
+        .scan_en      (scan_en),
         .bank_enable  (bank_enable),
         .bank_write   (bank_write),
         .bank_address (bank_address),
--- a/rtl/crake_pose_store.v
+++ b/rtl/crake_pose_store.v
@@ -5,6 +5,7 @@
 ) (
     input                 clk,
     input                 rst_n,
+    input                 scan_en,
 
     input  [ROWS-1:0]     read_request,
     input  [ROWS-1:0]     read_buffer,
@@ -107,7 +108,8 @@
             assign grant_now[ROWS * p +: ROWS] = grant;
 
             crake_sram_256x64 u_buffer (
-                .clk   (clk),
+                .clk     (clk),
+                .scan_en (scan_en),
                 .ce    (found || write_now),
                 .we    (write_now),
                 .addr  (found ? address : pending_address),
--- a/rtl/crake_sram_256x128.v
+++ b/rtl/crake_sram_256x128.v
@@ -2,6 +2,7 @@
 
 module crake_sram_256x128 (
     input          clk,
+    input          scan_en,
     input          ce,
     input          we,
     input  [7:0]   addr,
@@ -9,10 +10,16 @@
     output [127:0] rdata
 );
 
+    // Scan shift holds the macro's enables off, so that a shift neither
+    // reads nor writes it and its words are kept. The read data is then
+    // meaningless.
+    wire ce_guarded = ce & ~scan_en;
+    wire we_guarded = we & ~scan_en;
+
     fakeram_256x128 u_macro (
         .clk     (clk),
-        .ce_in   (ce),
-        .we_in   (we),
+        .ce_in   (ce_guarded),
+        .we_in   (we_guarded),
         .addr_in (addr),
         .wd_in   (wdata),
         .rd_out  (rdata)
--- a/rtl/crake_sram_256x64.v
+++ b/rtl/crake_sram_256x64.v
@@ -2,6 +2,7 @@
 
 module crake_sram_256x64 (
     input          clk,
+    input          scan_en,
     input          ce,
     input          we,
     input  [7:0]   addr,
@@ -9,10 +10,16 @@
     output [63:0]  rdata
 );
 
+    // Scan shift holds the macro's enables off, so that a shift neither
+    // reads nor writes it and its words are kept. The read data is then
+    // meaningless.
+    wire ce_guarded = ce & ~scan_en;
+    wire we_guarded = we & ~scan_en;
+
     fakeram_256x64 u_macro (
         .clk     (clk),
-        .ce_in   (ce),
-        .we_in   (we),
+        .ce_in   (ce_guarded),
+        .we_in   (we_guarded),
         .addr_in (addr),
         .wd_in   (wdata),
         .rd_out  (rdata)
