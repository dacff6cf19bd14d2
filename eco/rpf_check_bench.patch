diff --git a/tb/mfib_model.sv b/tb/mfib_model.sv
index 883f544..0afe087 100644
--- a/tb/mfib_model.sv
+++ b/tb/mfib_model.sv
@@ -325,7 +325,8 @@ package mfib_model_pkg;
           bits = read_bitmap(int'(data[27:22]), with_pending);
           return bits[r.iif];
         end
-        2'd2: return r.iif == r.rpf_iif;
+        // the unicast lookup gives interface 0 for a source without a route
+        2'd2: return r.iif == r.rpf_iif && r.rpf_iif != 8'd0;
         default: return 1'b1;
       endcase
     endfunction
@@ -338,26 +339,32 @@ package mfib_model_pkg;
       bit [31:0] sg_data;
       bit [31:0] star_data;
       bit [31:0] range_data;
-      bit err = 1'b0;
+      bit sg_err = 1'b0;
+      bit star_err = 1'b0;
+      bit trie_err = 1'b0;
+      bit displaced = 1'b0;
 
-      probe(sg_key(r.vrf, r.src, r.grp), with_pending, sg_hit, sg_data, err);
-      probe(star_key(r.vrf, r.grp), with_pending, star_hit, star_data, err);
-      walk(r, with_pending, range_hit, range_data, err);
+      probe(sg_key(r.vrf, r.src, r.grp), with_pending, sg_hit, sg_data, sg_err);
+      probe(star_key(r.vrf, r.grp), with_pending, star_hit, star_data, star_err);
+      walk(r, with_pending, range_hit, range_data, trie_err);
 
+      // a parity error seen ahead of the winner may have hidden a better entry, so that winner fails the check
       if (sg_hit) begin
         res.kind = KIND_S_G;
         res.data = sg_data;
       end else if (star_hit) begin
         res.kind = KIND_STAR_G;
         res.data = star_data;
+        displaced = sg_err;
       end else if (range_hit) begin
         res.kind = KIND_RANGE;
         res.data = range_data;
+        displaced = sg_err || star_err || trie_err;
       end
-      if (res.kind != KIND_MISS) begin
+      if (res.kind != KIND_MISS && !displaced) begin
         res.rpf_ok = rpf_check(res.data, r, with_pending);
       end
-      res.err = err;
+      res.err = sg_err || star_err || trie_err;
       return res;
     endfunction
 
diff --git a/tb/mfib_tb.sv b/tb/mfib_tb.sv
index 1a9771f..0cf687c 100644
--- a/tb/mfib_tb.sv
+++ b/tb/mfib_tb.sv
@@ -36,6 +36,14 @@ module mfib_tb;
   localparam int COUNTER_ERROR = 1;
   localparam int COUNTER_WAIT = 2;
 
+  // where a displaced case puts its parity error
+  localparam int SOURCE_NONE = 0;
+  localparam int SOURCE_SG = 1;
+  localparam int SOURCE_STAR = 2;
+  localparam int SOURCE_TRIE = 3;
+  localparam int SOURCE_LEVEL0 = 4;
+  localparam int SOURCE_UNREAD = 5;
+
   // ports
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -437,6 +445,42 @@ module mfib_tb;
       return $sformatf("data %h kind %0d rpf_ok %0d err %0d", r.data, r.kind, r.rpf_ok, r.err);
     endfunction
 
+    // named cases, whose kind, err and rpf_ok are written into the case as well as given by the model
+    typedef struct {
+      string name;
+      request_t request;
+      bit [1:0] kind;
+      bit err;
+      bit rpf_ok;
+    } case_t;
+
+    case_t cases_due[$];
+
+    function automatic case_t named_case(string name, request_t request, bit [1:0] kind, bit err, bit rpf_ok);
+      case_t item;
+      item.name = name;
+      item.request = request;
+      item.kind = kind;
+      item.err = err;
+      item.rpf_ok = rpf_ok;
+      return item;
+    endfunction
+
+    function automatic void case_fail(string name, string text);
+      errors++;
+      $display("BENCH FAIL %0.3f ns: case %s: %s", $realtime, name, text);
+    endfunction
+
+    function automatic void check_case(case_t item, bit present, result_t seen);
+      if (!present) begin
+        case_fail(item.name, $sformatf("no result for tag %h", item.request.tag));
+      end else if (seen.kind != item.kind || seen.err != item.err || seen.rpf_ok != item.rpf_ok) begin
+        case_fail(item.name, $sformatf("tag %h gave kind %0d err %0d rpf_ok %0d, expected kind %0d err %0d rpf_ok %0d",
+                                       item.request.tag, seen.kind, seen.err, seen.rpf_ok, item.kind, item.err,
+                                       item.rpf_ok));
+      end
+    endfunction
+
     // result checker, every cycle
     function automatic void check_outputs();
       result_t seen;
@@ -458,6 +502,9 @@ module mfib_tb;
       if (expected.size() != 0 && expected[0].due == cycle) begin
         entry = expected.pop_front();
         results_seen++;
+        if (cases_due.size() != 0 && cases_due[0].request.tag == entry.tag) begin
+          check_case(cases_due.pop_front(), res_valid === 1'b1 && res_tag === entry.tag, seen);
+        end
         if (res_valid !== 1'b1) begin
           fail($sformatf("res_valid low after edge %0d, where the result of tag %h (accepted at edge %0d) is due",
                          cycle, entry.tag, entry.accept_edge));
@@ -1207,6 +1254,38 @@ module mfib_tb;
       return request;
     endfunction
 
+    function automatic bit [31:0] mode_result(int mode);
+      bit [31:0] value = random32();
+      value[31:30] = 2'(mode);
+      if (mode == 1) begin
+        value[27:22] = 6'(below(8));
+      end
+      return value;
+    endfunction
+
+    // interfaces with which this result passes its reverse-path check
+    function automatic request_t passing(request_t request, bit [31:0] data);
+      bit [255:0] bits = intended.bitmap_row[data[27:22]];
+      bit [7:0] start = 8'(random32());
+      case (data[31:30])
+        2'd0: request.iif = data[29:22];
+        2'd1: begin
+          for (int i = 0; i < 256; i++) begin
+            if (bits[start + 8'(i)]) begin
+              request.iif = start + 8'(i);
+              break;
+            end
+          end
+        end
+        2'd2: begin
+          request.iif = 8'd1 + 8'(below(255));
+          request.rpf_iif = request.iif;
+        end
+        default: ;
+      endcase
+      return request;
+    endfunction
+
     function automatic request_t hit_request(entry_t entry);
       bit [127:0] src = entry.key[264] ? entry.key[255:128] : random_source();
       return aim(blank_request(entry.key[263:256], src, entry.key[127:0]));
@@ -1278,6 +1357,29 @@ module mfib_tb;
       drain();
     endtask
 
+    // named cases in list order or reversed, every gap + 1 cycles
+    task automatic check_cases(case_t list[$], int gap, bit reverse);
+      case_t item;
+      for (int i = 0; i < list.size(); i++) begin
+        item = list[reverse ? list.size() - 1 - i : i];
+        item.request.tag = next_tag;
+        cases_due.push_back(item);
+        push_request(item.request);
+        push_idle(gap);
+      end
+      drain();
+      while (cases_due.size() != 0) begin
+        item = cases_due.pop_front();
+        case_fail(item.name, "no result");
+      end
+    endtask
+
+    function automatic void list_cases(case_t list[$]);
+      foreach (list[i]) begin
+        $display("CASE %s: kind %0d err %0d rpf_ok %0d", list[i].name, list[i].kind, list[i].err, list[i].rpf_ok);
+      end
+    endfunction
+
     // replaces a slot in the documented order: valid row cleared, other rows, valid row set
     task automatic replace_slot(int way, int bucket, int slot, slot_t value);
       int first = (320 * slot) / 128;
@@ -1884,6 +1986,180 @@ module mfib_tb;
       stop_traffic();
     endtask
 
+    // parity errors that the displaced cases add once their clean results are checked
+    typedef struct packed {
+      bit [1:0] way;
+      bit [7:0] bucket;
+      bit [1:0] slot;
+      slot_t value;
+    } slot_spoil_t;
+
+    typedef struct packed {
+      bit [2:0] level;
+      bit [7:0] row;
+      bit [5:0] position;
+    } row_spoil_t;
+
+    slot_spoil_t slot_spoils[$];
+    row_spoil_t row_spoils[$];
+    bit case_bucket [WAYS][BUCKETS];
+    int case_count = 0;
+    bit [7:0] case_vrf = 8'd100;
+
+    // a key whose bucket is empty and not read by another displaced case, in every way
+    function automatic bit lone_key(key_t key);
+      for (int w = 0; w < WAYS; w++) begin
+        if (case_bucket[w][crc8(w, key)] || intended.read_bucket(w, int'(crc8(w, key)), 1'b0) != '0) begin
+          return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    function automatic void claim_key(key_t key);
+      for (int w = 0; w < WAYS; w++) begin
+        case_bucket[w][crc8(w, key)] = 1'b1;
+      end
+    endfunction
+
+    function automatic string source_name(int source);
+      case (source)
+        SOURCE_SG: return "sg_probe_error";
+        SOURCE_STAR: return "star_probe_error";
+        SOURCE_TRIE: return "trie_error";
+        SOURCE_LEVEL0: return "trie_level0_error";
+        SOURCE_UNREAD: return "trie_unread_row";
+        default: return "no_error";
+      endcase
+    endfunction
+
+    function automatic string kind_name(bit [1:0] kind);
+      case (kind)
+        KIND_S_G: return "sg";
+        KIND_STAR_G: return "star_g";
+        KIND_RANGE: return "range";
+        default: return "miss";
+      endcase
+    endfunction
+
+    // Each case has a VRF of its own for the winner and for the slot or trie row that a parity error will spoil.
+    // The spoiled slot is the one just ahead of the winner's slot in the same way, and the spoiled trie row lies one
+    // level below the deepest row of the path.
+    function automatic void displaced_case(int source, bit [1:0] winner, int mode, output case_t clean_case,
+                                           output case_t spoiled_case);
+      bit [5:0] positions [6] = '{6'd63, 6'd55, 6'd32, 6'd45, 6'd0, 6'd41};
+      int index = case_count;
+      bit [7:0] vrf = case_vrf;
+      int way = (index + index / 4) % WAYS;
+      int slot = index % (SLOTS - 1);
+      int group = index % 10;
+      bit [31:0] result = mode_result(mode);
+      bit [31:0] other = {result[31:12], ~result[11:0]};
+      bit [127:0] grp;
+      bit [127:0] src;
+      bit [31:0] g;
+      bit mapped;
+      key_t sg;
+      key_t star;
+      key_t spoiled;
+      slot_t value;
+      request_t request;
+      int depth;
+      int level;
+      int row;
+      bit [7:0] base;
+      bit [63:0] entry;
+      bit placed = 1'b1;
+      bit err;
+      string name = $sformatf("%s_%s_mode%0d", source_name(source), kind_name(winner), mode);
+      case_vrf++;
+      case_count++;
+
+      // keys whose eight buckets no other case reads
+      do begin
+        grp = random_group();
+      end while (!lone_key(star_key(vrf, grp)));
+      star = star_key(vrf, grp);
+      claim_key(star);
+      do begin
+        src = random_source();
+      end while (!lone_key(sg_key(vrf, src, grp)));
+      sg = sg_key(vrf, src, grp);
+      claim_key(sg);
+      g = trie_bits(grp);
+      mapped = grp[127:32] == {80'd0, 16'hffff};
+
+      // the winner
+      depth = source == SOURCE_TRIE || source == SOURCE_UNREAD ? mode : 5 - mode;
+      case (winner)
+        KIND_S_G: place(sg, result, way, slot + 1);
+        KIND_STAR_G: place(star, result, way, slot + 1);
+        KIND_RANGE: placed = add_range(vrf, g, depth, mapped, result);
+        default: ;
+      endcase
+
+      // the entry or row to spoil
+      case (source)
+        SOURCE_SG, SOURCE_STAR: begin
+          spoiled = source == SOURCE_SG ? sg : star;
+          case ((index + index / 16) % 4)
+            0: begin
+              value = make_slot(1'b1, spoiled, other);
+              value[32 * group + 31] = ~value[32 * group + 31];
+            end
+            1: begin
+              value = make_slot(1'b1, spoiled, other);
+              value[32 * group + index % 31] = ~value[32 * group + index % 31];
+            end
+            2: begin
+              value = make_slot(1'b0, spoiled, other);
+              value[0] = 1'b1;
+            end
+            default: begin
+              value = make_slot(1'b0, '0, 32'd0);
+              value[32 * group + 7] = 1'b1;
+            end
+          endcase
+          slot_spoils.push_back({2'(way), crc8(way, spoiled), 2'(slot), value});
+        end
+        SOURCE_TRIE: begin
+          placed = placed && add_range(vrf, g, mode + 1, mapped, other);
+          set_range_result(ranges[ranges.size() - 1], 1'b0, other);
+          range_row(ranges[ranges.size() - 1], level, row);
+          row_spoils.push_back({3'(level), 8'(row), positions[index % 6]});
+        end
+        SOURCE_LEVEL0: begin
+          placed = placed && add_range(vrf, 32'd0, 0, mapped, other);
+          row_spoils.push_back({3'd0, vrf, positions[index % 6]});
+        end
+        SOURCE_UNREAD: begin
+          // a row where the range's base points, behind a clear child bit
+          range_row(ranges[ranges.size() - 1], level, row);
+          entry = intended.trie_row[level][row];
+          do begin
+            base = 8'(random32());
+          end while (trie_owned[level + 1][base + trie_stride(level + 1, vrf, g)]);
+          intended.trie_row[level][row] = make_trie_row(entry[32], entry[31:0], 1'b0, base, entry[49:42]);
+          trie_owned[level + 1][base + trie_stride(level + 1, vrf, g)] = 1'b1;
+          row_spoils.push_back({3'(level + 1), base + trie_stride(level + 1, vrf, g), 6'd55});
+        end
+        default: ;
+      endcase
+      if (!placed) begin
+        fail($sformatf("bench: no trie rows free for case %s", name));
+      end
+
+      request = passing(blank_request(vrf, src, grp), result);
+      err = source != SOURCE_NONE && source != SOURCE_UNREAD;
+      clean_case = named_case({name, "_before"}, request, winner, 1'b0, winner != KIND_MISS);
+      case (winner)
+        KIND_S_G: spoiled_case = named_case(name, request, winner, err, 1'b1);
+        KIND_STAR_G: spoiled_case = named_case(name, request, winner, err, source != SOURCE_SG);
+        KIND_RANGE: spoiled_case = named_case(name, request, winner, err, !err);
+        default: spoiled_case = named_case(name, request, winner, err, 1'b0);
+      endcase
+    endfunction
+
     task automatic test_parity();
       key_t key;
       key_t other;
@@ -1899,6 +2175,14 @@ module mfib_tb;
       int level;
       int row;
       bit [7:0] base;
+      case_t clean_case;
+      case_t spoiled_case;
+      case_t clean[$];
+      case_t spoiled[$];
+      case_t controls[$];
+      case_t mixed[$];
+      slot_spoil_t slot_spoil;
+      row_spoil_t row_spoil;
 
       load_bitmap(8);
       sync_tables();
@@ -2003,6 +2287,64 @@ module mfib_tb;
       end
       check_counters();
 
+      // a parity error ahead of the winner, in either probe or in the trie walk, under every kind of winner and mode
+      $display("PART displaced");
+      for (int source = SOURCE_SG; source <= SOURCE_TRIE; source++) begin
+        for (int winner = 3; winner >= 0; winner--) begin
+          for (int mode = 0; mode < 4; mode++) begin
+            displaced_case(source, 2'(winner), mode, clean_case, spoiled_case);
+            clean.push_back(clean_case);
+            spoiled.push_back(spoiled_case);
+          end
+        end
+      end
+      for (int mode = 0; mode < 4; mode++) begin
+        displaced_case(SOURCE_LEVEL0, KIND_S_G, mode, clean_case, spoiled_case);
+        clean.push_back(clean_case);
+        spoiled.push_back(spoiled_case);
+        displaced_case(SOURCE_LEVEL0, KIND_STAR_G, mode, clean_case, spoiled_case);
+        clean.push_back(clean_case);
+        spoiled.push_back(spoiled_case);
+        displaced_case(SOURCE_UNREAD, KIND_RANGE, mode, clean_case, spoiled_case);
+        clean.push_back(clean_case);
+        spoiled.push_back(spoiled_case);
+        displaced_case(SOURCE_NONE, KIND_STAR_G, mode, clean_case, spoiled_case);
+        controls.push_back(spoiled_case);
+        displaced_case(SOURCE_NONE, KIND_RANGE, mode, clean_case, spoiled_case);
+        controls.push_back(spoiled_case);
+      end
+      sync_tables();
+      list_cases(controls);
+      list_cases(clean);
+      foreach (clean[i]) begin
+        mixed.push_back(clean[i]);
+        mixed.push_back(controls[i % controls.size()]);
+      end
+      check_cases(mixed, 1, 1'b0);
+
+      // the parity errors
+      foreach (slot_spoils[i]) begin
+        slot_spoil = slot_spoils[i];
+        intended.put_slot(int'(slot_spoil.way), int'(slot_spoil.bucket), int'(slot_spoil.slot), slot_spoil.value);
+        slot_taken[slot_spoil.way][slot_spoil.bucket][slot_spoil.slot] = 1'b1;
+      end
+      foreach (row_spoils[i]) begin
+        row_spoil = row_spoils[i];
+        intended.trie_row[row_spoil.level][row_spoil.row][row_spoil.position] ^= 1'b1;
+      end
+      sync_tables();
+      list_cases(spoiled);
+
+      // a clean lookup after each spoiled one, so that an error flag carried into the next request shows
+      mixed.delete();
+      foreach (spoiled[i]) begin
+        mixed.push_back(spoiled[i]);
+        mixed.push_back(controls[i % controls.size()]);
+      end
+      check_cases(mixed, 1, 1'b0);
+      check_cases(mixed, 2, 1'b1);
+      check_counters();
+
       // every row put right again
       $display("PART repair");
       for (int w = 0; w < WAYS; w++) begin
@@ -2079,6 +2421,14 @@ module mfib_tb;
       int bucket;
       int slot;
       bit [31:0] value;
+      string names [3] = '{"sg", "star_g", "range"};
+      bit [1:0] kinds [3] = '{KIND_S_G, KIND_STAR_G, KIND_RANGE};
+      bit [7:0] vrf;
+      bit [127:0] other_group;
+      bit [127:0] other_source;
+      bit placed;
+      string name;
+      case_t cases[$];
 
       $display("PART priority");
       load_bitmap(8);
@@ -2182,6 +2532,66 @@ module mfib_tb;
       sync_tables();
       lookups(keys, 1);
 
+      // mode 2 with req_rpf_iif 0, which the unicast lookup gives for a source without a route
+      $display("PART no_route");
+      for (int k = 0; k < 3; k++) begin
+        vrf = 8'd33 + 8'(k);
+        other_group = random_group();
+        other_source = random_source();
+        value = mode_result(2);
+        case (k)
+          0: placed = place_free(sg_key(vrf, other_source, other_group), value, 1);
+          1: placed = place_free(star_key(vrf, other_group), value, 2);
+          default: placed = add_range(vrf, trie_bits(other_group), 3, 1'b0, value);
+        endcase
+        if (!placed) begin
+          fail($sformatf("bench: no room for the %s entry of PART no_route", names[k]));
+        end
+        request = blank_request(vrf, other_source, other_group);
+        request.iif = 8'd0;
+        request.rpf_iif = 8'd0;
+        cases.push_back(named_case({"no_route_", names[k], "_both_zero"}, request, kinds[k], 1'b0, 1'b0));
+        request.iif = 8'd1 + 8'(below(255));
+        cases.push_back(named_case({"no_route_", names[k], "_rpf_zero"}, request, kinds[k], 1'b0, 1'b0));
+        request.iif = 8'd0;
+        request.rpf_iif = 8'd1 + 8'(below(255));
+        cases.push_back(named_case({"no_route_", names[k], "_iif_zero"}, request, kinds[k], 1'b0, 1'b0));
+        for (int b = 0; b <= 8; b++) begin
+          request.iif = b == 8 ? 8'hff : 8'd1 << b;
+          request.rpf_iif = request.iif;
+          name = $sformatf("no_route_%s_equal_%02x", names[k], request.iif);
+          cases.push_back(named_case(name, request, kinds[k], 1'b0, 1'b1));
+        end
+      end
+
+      // interface 0 stays a valid reverse path in the other modes
+      intended.bitmap_row[62] = {random128(), random128()} | 256'd1;
+      for (int mode = 0; mode < 4; mode++) begin
+        if (mode == 2) begin
+          continue;
+        end
+        vrf = 8'd36 + 8'(mode);
+        other_source = random_source();
+        other_group = random_group();
+        value = mode_result(mode);
+        value[29:22] = mode == 1 ? 8'd62 : 8'd0;
+        if (!place_free(sg_key(vrf, other_source, other_group), value, mode)) begin
+          fail("bench: no room for an entry of PART no_route");
+        end
+        request = blank_request(vrf, other_source, other_group);
+        request.iif = 8'd0;
+        request.rpf_iif = 8'd0;
+        cases.push_back(named_case($sformatf("no_route_mode%0d_interface0", mode), request, KIND_S_G, 1'b0, 1'b1));
+      end
+      request = miss_request();
+      request.iif = 8'd0;
+      request.rpf_iif = 8'd0;
+      cases.push_back(named_case("no_route_miss_both_zero", request, KIND_MISS, 1'b0, 1'b0));
+      sync_tables();
+      list_cases(cases);
+      check_cases(cases, 1, 1'b0);
+      check_cases(cases, 2, 1'b1);
+
       slot_order();
       slot_matrix();
       near_miss();
