--- a/rtl/front_end_adjacency.sv
+++ b/rtl/front_end_adjacency.sv
@@ -160,7 +160,7 @@
                   && (type_code != TYPE_ROW
                       || field[0] != {6'd0, row_next}
                       || field[1] > 16'(MAX_NODES)
-                      || (row_empty ? head_last != row_is_last : head_last));
+                      || (row_empty ? row_is_last && !head_last : head_last));
   assign row_take  = row_head && type_code == TYPE_ROW && row_count != 2'd2;
 
   // ---------------------------------------------------------------------------
@@ -187,7 +187,7 @@
   assign index_fault = index_head
                     && (type_code != 4'd0
                         || index_range_fault != 8'd0
-                        || (index_row_end ? head_last != row_is_last : head_last));
+                        || (index_row_end ? row_is_last && !head_last : head_last));
   assign index_take  = index_head && type_code == 4'd0 && !flush_request
                     && acc_count + {1'b0, index_count} <= 5'(SLOTS);
 
