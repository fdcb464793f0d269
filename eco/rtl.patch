# ==============================================================================
# rtl.patch : late change to the partition RTL
# ==============================================================================

diff --git a/rtl/acl_insert_engine.sv b/rtl/acl_insert_engine.sv
index 4ad05f1..8135c58 100644
--- a/rtl/acl_insert_engine.sv
+++ b/rtl/acl_insert_engine.sv
@@ -45,6 +45,7 @@ module acl_insert_engine
 
   // probe results at P5 and the returned entries
   input  logic         probe_p5,
+  input  logic         lookup_p5,
   input  logic [3:0]   way_hit,
   input  logic [3:0]   way_valid,
   input  logic [3:0]   way_uncorrectable,
@@ -484,6 +485,33 @@ module acl_insert_engine
     end
   end
 
+  // ----------------------------------------------------------------------------
+  // Uncorrectable error count
+  // ----------------------------------------------------------------------------
+  // Late change, design specification section 9.2. Each lookup adds its
+  // flagged ways, 0 to 4, and the sum holds at 0xFFFF rather than wrap. The
+  // status read loads the increment of its own cycle, so a way read that
+  // meets the read is returned by the next one.
+  logic [2:0]  error_ways;
+  logic [16:0] error_sum;
+  logic        status_read;
+  logic [15:0] error_count;
+
+  assign error_ways  = lookup_p5 ? 3'(way_uncorrectable[0]) + 3'(way_uncorrectable[1]) +
+                                   3'(way_uncorrectable[2]) + 3'(way_uncorrectable[3]) : 3'd0;
+  assign error_sum   = {1'b0, error_count} + 17'(error_ways);
+  assign status_read = (state == RESPOND) && (op == OP_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      error_count <= '0;
+    end else if (status_read) begin
+      error_count <= {13'd0, error_ways};
+    end else begin
+      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Response
   // ----------------------------------------------------------------------------
@@ -508,7 +536,7 @@ module acl_insert_engine
         default: response_data = {22'd0, read_uncorrectable, read_correctable, 6'd0, read_entry[161:160]};
       endcase
     end else if (op == OP_STATUS) begin
-      response_data = {16'd0, 5'd0, resident};
+      response_data = {error_count, 5'd0, resident};
     end else if (outcome == OUTCOME_SPILLED) begin
       case (beat)
         3'd0:    response_data = '0;
diff --git a/rtl/acl_partition.sv b/rtl/acl_partition.sv
index f873370..e032d22 100644
--- a/rtl/acl_partition.sv
+++ b/rtl/acl_partition.sv
@@ -137,6 +137,7 @@ module acl_partition
   logic         bloom_capture_p3;
   logic [63:0]  bloom_block;
   logic         probe_p5;
+  logic         lookup_p5;
 
   logic [3:0]   way_hit;
   logic [3:0]   way_valid;
@@ -181,6 +182,7 @@ module acl_partition
     .bloom_capture_p3   (bloom_capture_p3),
     .bloom_block_p3     (bloom_block),
     .probe_p5           (probe_p5),
+    .lookup_p5          (lookup_p5),
     .way_hit            (way_hit),
     .way_valid          (way_valid),
     .way_uncorrectable  (way_uncorrectable),
@@ -350,6 +352,11 @@ module acl_partition
   assign bloom_capture_p3 = bloom_capture_pipe[1];
   assign probe_p5         = probe_pipe[3];
 
+  // The error count takes the lookup valid that gates rs_hit, which drops the
+  // lookups of the table clear. A lookup in flight at rst_n is removed only by
+  // the count's reset, so rst_n must be low for 6 cycles at the pins.
+  assign lookup_p5        = lookup_pipe[3];
+
   // ----------------------------------------------------------------------------
   // Ways and channels
   // ----------------------------------------------------------------------------
@@ -493,6 +500,14 @@ module acl_partition
   // ----------------------------------------------------------------------------
   // P6 priority select
   // ----------------------------------------------------------------------------
+  // Late change, design specification section 9.1. A way flagged
+  // uncorrectable at P5 drops out of the lookup's select. The engine's search
+  // keeps the ungated hit, so a reinsert still updates a flagged slot in place
+  // when its valid bit and value read intact.
+  logic [3:0]  lookup_hit;
+
+  assign lookup_hit = way_hit & ~way_uncorrectable;
+
   // Larger priority first, then the lower way
   logic        west_second;
   logic        east_second;
@@ -505,10 +520,10 @@ module acl_partition
   logic        east_wins;
   logic        any_hit;
 
-  assign west_second   = way_hit[1] & (~way_hit[0] | (way_priority[1] > way_priority[0]));
-  assign east_second   = way_hit[3] & (~way_hit[2] | (way_priority[3] > way_priority[2]));
-  assign west_hit      = way_hit[0] | way_hit[1];
-  assign east_hit      = way_hit[2] | way_hit[3];
+  assign west_second   = lookup_hit[1] & (~lookup_hit[0] | (way_priority[1] > way_priority[0]));
+  assign east_second   = lookup_hit[3] & (~lookup_hit[2] | (way_priority[3] > way_priority[2]));
+  assign west_hit      = lookup_hit[0] | lookup_hit[1];
+  assign east_hit      = lookup_hit[2] | lookup_hit[3];
   assign west_priority = west_second ? way_priority[1] : way_priority[0];
   assign east_priority = east_second ? way_priority[3] : way_priority[2];
   assign west_action   = west_second ? way_action[1] : way_action[0];
