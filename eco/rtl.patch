# ==============================================================================
# rtl.patch : late change to the partition RTL
# ==============================================================================

diff --git a/rtl/acl_insert_engine.sv b/rtl/acl_insert_engine.sv
index 4ad05f1..faaee15 100644
--- a/rtl/acl_insert_engine.sv
+++ b/rtl/acl_insert_engine.sv
@@ -45,6 +45,7 @@ module acl_insert_engine
 
   // probe results at P5 and the returned entries
   input  logic         probe_p5,
+  input  logic         lookup_p5,
   input  logic [3:0]   way_hit,
   input  logic [3:0]   way_valid,
   input  logic [3:0]   way_uncorrectable,
@@ -484,6 +485,29 @@ module acl_insert_engine
     end
   end
 
+  // ----------------------------------------------------------------------------
+  // Uncorrectable error count
+  // ----------------------------------------------------------------------------
+  // Late change, design specification section 9.2. The status read loads the
+  // increment of its own cycle, so a lookup that meets the read is counted by
+  // the next read and none is lost.
+  logic        error_lookup;
+  logic        status_read;
+  logic [15:0] error_count;
+
+  assign error_lookup = lookup_p5 & (|way_uncorrectable);
+  assign status_read  = (state == RESPOND) && (op == OP_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      error_count <= '0;
+    end else if (status_read) begin
+      error_count <= {15'd0, error_lookup};
+    end else if (error_lookup && (error_count != 16'hFFFF)) begin
+      error_count <= error_count + 16'd1;
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Response
   // ----------------------------------------------------------------------------
@@ -508,7 +532,7 @@ module acl_insert_engine
         default: response_data = {22'd0, read_uncorrectable, read_correctable, 6'd0, read_entry[161:160]};
       endcase
     end else if (op == OP_STATUS) begin
-      response_data = {16'd0, 5'd0, resident};
+      response_data = {error_count, 5'd0, resident};
     end else if (outcome == OUTCOME_SPILLED) begin
       case (beat)
         3'd0:    response_data = '0;
diff --git a/rtl/acl_partition.sv b/rtl/acl_partition.sv
index f873370..e8a2fed 100644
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
@@ -349,6 +351,7 @@ module acl_partition
 
   assign bloom_capture_p3 = bloom_capture_pipe[1];
   assign probe_p5         = probe_pipe[3];
+  assign lookup_p5        = lookup_pipe[3];
 
   // ----------------------------------------------------------------------------
   // Ways and channels
@@ -493,6 +496,14 @@ module acl_partition
   // ----------------------------------------------------------------------------
   // P6 priority select
   // ----------------------------------------------------------------------------
+  // Late change, design specification section 9.1. A way flagged
+  // uncorrectable at P5 drops out of the lookup's select. The engine's search
+  // keeps the ungated hit, so a reinsert still finds the flagged slot and
+  // updates it in place.
+  logic [3:0]  lookup_hit;
+
+  assign lookup_hit = way_hit & ~way_uncorrectable;
+
   // Larger priority first, then the lower way
   logic        west_second;
   logic        east_second;
@@ -505,10 +516,10 @@ module acl_partition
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
