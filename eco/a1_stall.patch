--- a/rtl/vlc_stall.v
+++ b/rtl/vlc_stall.v
@@ -16,15 +16,15 @@
 );
 
     localparam ENTRIES    = 128;
-    localparam FREE_LIMIT = 16;
+    localparam FREE_LIMIT = 24;
 
     // Headroom. The count below is a register and stall follows it; the scan unit
     // registers stall again and issues once more behind it, a lane takes five
-    // cycles and the merge three. When the count first reaches 112 (at most 113 at
+    // cycles and the merge three. When the count first reaches 104 (at most 105 at
     // two words a cycle), items from 11 scan cycles are still on their way: 11 x 80
     // bits and the 64 bits held in the merge make 14 words, and the header and
-    // status writers may add 2 in the first cycle, so 129 words against 128 in the
-    // memory and 8 in the write queue. The queue gives up a word every cycle while
+    // status writers may add 2 in the first cycle, so 121 words, which the memory
+    // alone holds with 7 to spare. The queue gives up a word every cycle while
     // it holds QUEUE_LIMIT - 1 or more, since only a shorter queue lets a memory
     // read go first or keeps its word back from an empty memory. It therefore
     // first reaches QUEUE_LIMIT at exactly that value, and from there the merge
