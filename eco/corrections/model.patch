--- a/model/piave_sync_model.sv
+++ b/model/piave_sync_model.sv
@@ -251,8 +251,8 @@
     function void build_tables();
       bit       pn511[511];
       bit       pn63[63];
-      bit       pn511_start[9] = '{0, 1, 0, 0, 0, 0, 0, 0, 0};
-      bit       pn63_start[6] = '{1, 0, 0, 1, 1, 1};
+      bit       pn511_start[9] = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
+      bit       pn63_start[6] = '{1, 1, 1, 0, 0, 1};
 
       // Fill quarter-wave table
       for (int n = 0; n < 256; n++)
@@ -283,7 +283,7 @@
       q.delay_first_pass = 1;
       q.control = 3'b011;
       q.carrier_gain = 8'h6E;
-      q.timing_gain = 8'h63;
+      q.timing_gain = 8'h82;
       q.lock_threshold = 4'h4;
       q.field_threshold = 9'h1C0;
       q.field_timeout = 9'd314;
@@ -874,7 +874,7 @@
     // Core side of the handshake
     function void register_access(bit core_running, bit handshake_running);
       if (!handshake_running) begin
-        clear_handshake();
+        core_ack = 0;
       end else if (request_sync[1] && !core_ack && core_running) begin
         if (held_write)
           write_register(held_address, held_wdata);
