--- a/rtl/vlc_packer.v
+++ b/rtl/vlc_packer.v
@@ -57,9 +57,8 @@
     localparam QUEUE_LIMIT = (LANES > 2) ? 5 : 3;
     localparam QUEUE_BITS  = (LANES > 2) ? 5 : 4;
 
-    // Revision A1 reads these for its sticky escape mode 3 flag in status bit 60,
-    // so they are kept although nothing in this revision uses them.
-    (* keep *) reg [LANES-1:0] lane_esc3;
+    // escape mode 3 codes, a cycle behind their codewords like the merge's first stage
+    reg [LANES-1:0] lane_esc3;
 
     always @(posedge clk) begin
         if (rst) begin
@@ -78,6 +77,7 @@
     wire        data_close;
     wire        data_close_tag;
     wire [27:0] data_close_bits;
+    wire        data_stage_tag;
 
     vlc_packer_merge #(
         .LANES      (LANES),
@@ -97,7 +97,8 @@
         .out_keep   (data_keep),
         .close_valid(data_close),
         .close_tag  (data_close_tag),
-        .close_bits (data_close_bits)
+        .close_bits (data_close_bits),
+        .stage_tag  (data_stage_tag)
     );
 
     // header stream
@@ -165,6 +166,8 @@
         .bp_modes1   (bp_modes1),
         .bp_raw0     (bp_raw0),
         .bp_raw1     (bp_raw1),
+        .esc3        (|lane_esc3),
+        .esc3_tag    (data_stage_tag),
         .pop         (status_pop),
         .head        (status_head),
         .ready       (status_ready),
--- a/rtl/vlc_packer_merge.v
+++ b/rtl/vlc_packer_merge.v
@@ -21,7 +21,8 @@
     output reg  [2:0]             out_keep,
     output reg                    close_valid,
     output reg                    close_tag,
-    output reg  [COUNT_WIDTH-1:0] close_bits
+    output reg  [COUNT_WIDTH-1:0] close_bits,
+    output wire                   stage_tag
 );
 
     // Codes of more than one lane are at most 40 bits each.
@@ -94,6 +95,8 @@
     reg                s1_end;
     reg                s1_tag;
 
+    assign stage_tag = s1_tag;
+
     always @(posedge clk) begin
         s1_code <= aligned;
         for (lane = 0; lane < LANES; lane = lane + 1) begin
--- a/rtl/vlc_packer_status.v
+++ b/rtl/vlc_packer_status.v
@@ -17,6 +17,8 @@
     input  wire [11:0] bp_modes1,
     input  wire [3:0]  bp_raw0,
     input  wire [3:0]  bp_raw1,
+    input  wire        esc3,
+    input  wire        esc3_tag,
     input  wire        pop,
     output wire [63:0] head,
     output wire        ready,
@@ -90,6 +92,20 @@
         end
     end
 
+    // Escape mode 3 seen in each tag's data, cleared as the tag's word is formed.
+    // A tag comes back only after its pic_done, so no code of the next picture of
+    // that tag can meet the clear.
+    reg [1:0] esc3_seen;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            esc3_seen <= 2'b00;
+        end else begin
+            esc3_seen[0] <= (esc3_seen[0] & ~(form & ~next_tag)) | (esc3 & ~esc3_tag);
+            esc3_seen[1] <= (esc3_seen[1] & ~(form & next_tag)) | (esc3 & esc3_tag);
+        end
+    end
+
     // word of the next picture
     wire [35:0] config_word;
     wire [3:0]  enable;
@@ -103,7 +119,8 @@
     assign modes = next_tag ? bp_modes1 : bp_modes0;
     assign raw = next_tag ? bp_raw1 : bp_raw0;
     assign mode_mask = {{3{enable[3]}}, {3{enable[2]}}, {3{enable[1]}}, {3{enable[0]}}};
-    assign word = {config_word[1:0], next_tag, 1'b0, raw & enable, modes & mode_mask,
+    assign word = {config_word[1:0], next_tag, esc3_seen[next_tag], raw & enable,
+                   modes & mode_mask,
                    next_tag ? header_bits1 : header_bits0,
                    next_tag ? data_bits1 : data_bits0};
 
