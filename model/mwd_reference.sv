// Transaction-level reference of Conebill-MWD: predicts and checks completions, read data and statuses
`timescale 1ns/1ps
package mwd_reference_pkg;
  import mwd_code_pkg::*;

  // register writes that meet the corrected-error count
  localparam int CE_WRITE_NONE = 0;
  localparam int CE_WRITE_COUNTER = 1;
  localparam int CE_WRITE_THRESHOLD = 2;
  localparam int CE_WRITE_STATUS = 3;

  class write_record;
    int number = 0;
    logic [9:0] tag = '0;
    address_t address;
    line_t stored;
    bit poisoned = 0;
    int corrected = 0;
    int corrected_late = 0;
    longint accepted_cycle = 0;
    int version = 0;

    bit complete = 0;
    bit lost = 0;
    bit completed = 0;
    bit mirror_expected = 0;
    bit allocated_local_only = 0;
    bit saw_disabled = 0;
    bit local_sent = 0;
    bit mirror_sent = 0;
    bit local_committed = 0;
    bit mirror_acked = 0;
    bit slot_known = 0;
    logic [8:0] slot = '0;
    logic [22:0] link_id = '0;
    longint local_cycle = 0;
    longint completed_cycle = 0;
  endclass

  class read_record;
    int number = 0;
    logic [9:0] tag = '0;
    address_t address;
    longint accepted_cycle = 0;
    int floor = 0;
    int writes_before = 0;
    bit lost = 0;
    bit responded = 0;
    bit mirror_trusted = 0;
    bit mirror_unusable_seen = 0;
  endclass

  // a read request as one controller saw it, and the line it returned
  class request_record;
    int path = 0;
    address_t address;
    int index = 0;
    int request_epoch = 0;
    longint cycle = 0;
    bit retry = 0;
    bit open = 1;
    bit returned = 0;
    bit consumed = 0;
    bit lost = 0;
    bit doubtful = 0;
    line_t line;
    bit good = 0;
  endclass

  class line_history;
    line_t data[$];
    int writer[$];
    int floor = 0;
    int floor_before = 0;
    longint floor_cycle = 0;
  endclass

  class retry_record;
    address_t address;
    int failing_path = 0;
    bit issued = 0;
    bit partner_good = 0;
    request_record request;
    request_record failure;
  endclass

  class mwd_reference;
    int errors = 0;
    int error_limit = 20;
    longint cycle = 0;

    write_record writes[$];
    int write_by_tag[1024] = '{default: 0};
    int last_write_by_tag[1024] = '{default: 0};
    line_history lines[address_t];
    int local_next = 0;
    int mirror_last = 0;
    int entry_owner[256] = '{default: 0};

    read_record reads[$];
    int open_reads[$];
    int read_by_tag[1024] = '{default: 0};
    request_record requests[$];
    retry_record retries[$];
    int first_requests[2] = '{default: 0};

    // what software believes about the datapath mode
    bit mirror_enable = 0;
    bit mirror_in_sync = 0;
    bit link_up = 0;
    bit mode_changing = 0;
    logic [3:0] epoch = '0;
    int policy = 0;
    bit policy_known = 0;
    longint policy_cycle = 0;

    // expected event counts since the counters were last cleared
    int corrected_words = 0;
    int poisoned_writes = 0;
    int poisoned_reads = 0;
    int recovered_reads = 0;
    int retried_reads = 0;
    int rewrites_local = 0;
    int rewrites_mirror = 0;
    int stale_acks = 0;
    int completions = 0;
    int open_writes = 0;
    longint longest_write = 0;
    int longest_write_tag = 0;
    int mirrored_completions = 0;
    int responses = 0;
    int status_count[4] = '{default: 0};

    // INGRESS_CORRECTED, CE_THRESHOLD and IRQ_STATUS[3] as the block holds them
    int corrected_count = 0;
    int ce_threshold = 0;
    bit ce_status = 0;
    bit ce_crossed = 0;
    bit ce_hold = 0;
    int ce_beats[$];

    function new();
      foreach (write_by_tag[i]) write_by_tag[i] = -1;
      foreach (read_by_tag[i]) read_by_tag[i] = -1;
      foreach (last_write_by_tag[i]) last_write_by_tag[i] = -1;
      foreach (entry_owner[i]) entry_owner[i] = -1;
      mirror_last = -1;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    endfunction

    function void clear_counts();
      corrected_words = 0;
      poisoned_writes = 0;
      poisoned_reads = 0;
      recovered_reads = 0;
      retried_reads = 0;
      rewrites_local = 0;
      rewrites_mirror = 0;
      stale_acks = 0;
    endfunction

    // Corrected-error threshold, one core edge at a time. The words were counted in the cycle that the edge
    // ends, and a register write of that cycle acts at the edge. The crossing is taken from the base that
    // the cycle counts from, against the threshold before the write, and sets IRQ_STATUS[3] an edge later.
    function void ce_edge(int words, int target = CE_WRITE_NONE, logic [15:0] data = '0,
                          logic [3:0] strobe = 4'hF);
      logic [15:0] mask = {{8{strobe[1]}}, {8{strobe[0]}}};
      int base = corrected_count;
      int next;
      bit crossed;
      if (target == CE_WRITE_COUNTER) base = int'(16'(base) & ~mask);
      next = base + words;
      if (next > 'hFFFF) next = 'hFFFF;
      crossed = ce_threshold != 0 && base < ce_threshold && next >= ce_threshold;
      if (target == CE_WRITE_STATUS && strobe[0] && data[3]) ce_status = 0;
      if (ce_crossed) ce_status = 1;
      ce_crossed = crossed;
      if (target == CE_WRITE_THRESHOLD) ce_threshold = int'((16'(ce_threshold) & ~mask) | (data & mask));
      corrected_count = next;
    endfunction

    // a beat counted at ingress, apart from any register write unless the bench holds it for a meeting
    function void corrected_beat(int words);
      if (ce_hold) begin
        ce_beats.push_back(words);
        return;
      end
      ce_edge(words);
      ce_edge(0);
    endfunction

    // a register write apart from any count
    function void register_write(int target, logic [15:0] data, logic [3:0] strobe);
      ce_edge(0, target, data, strobe);
      ce_edge(0);
    endfunction

    // The held beats and one register write that acts write_edge edges after the counting edge (0 at the
    // same edge, negative before it). Only one held beat may carry corrected words.
    function void ce_meeting(int write_edge, int target, logic [15:0] data, logic [3:0] strobe);
      int words = 0;
      foreach (ce_beats[b]) begin
        if (ce_beats[b] != 0 && words != 0) fail("a meeting with corrected words in more than one beat");
        if (ce_beats[b] != 0) words = ce_beats[b];
      end
      ce_beats.delete();
      ce_hold = 0;
      for (int e = (write_edge < 0 ? write_edge : 0) - 1; e <= (write_edge > 0 ? write_edge : 0) + 1; e++)
        ce_edge(e == 0 ? words : 0, e == write_edge ? target : CE_WRITE_NONE, data, strobe);
    endfunction

    function line_history history(address_t address);
      if (!lines.exists(address)) begin
        line_history created = new();
        created.data.push_back(initial_line(address));
        created.writer.push_back(-1);
        lines[address] = created;
      end
      return lines[address];
    endfunction

    // Age rule for the wait for a credit (specification, "Failure detection"): the third age sweep in a row
    // that finds a write, rewrite or read waiting for a credit, with none held and no credit arrived nor wait
    // begun since the sweep before, fails the link with cause age. The latest failure comes four age periods
    // after the later of the last credit's arrival and the start of the wait, and LINK_FAIL_CAUSE shows it
    // three core cycles after that sweep.
    localparam int CREDIT_SWEEPS = 3;

    function longint credit_failure_bound(int age_period);
      return longint'(CREDIT_SWEEPS + 1) * age_period + 3;
    endfunction

    // the last cycle by which LINK_FAIL_CAUSE must show a wait that no credit ends
    function longint credit_failure_deadline(int age_period, longint last_credit, longint wait_start);
      return (last_credit > wait_start ? last_credit : wait_start) + credit_failure_bound(age_period);
    endfunction

    // The shortest gap that can fail the link, from the start of a wait or a credit that arrives during it
    // to the next credit: three age periods.
    function longint credit_gap_allowed(int age_period);
      return longint'(CREDIT_SWEEPS) * age_period;
    endfunction

    function bit mirror_usable();
      return mirror_enable && mirror_in_sync && link_up && !mode_changing;
    endfunction

    // Mode changes. Between begin and end every write and read in flight may see either mode.
    function void mode_change_begin();
      mode_changing = 1;
      foreach (requests[k]) if (requests[k].path == PATH_MIRROR && !requests[k].consumed) requests[k].doubtful = 1;
      foreach (writes[i]) if (!writes[i].completed && !writes[i].lost) writes[i].saw_disabled = 1;
      foreach (open_reads[i]) begin
        reads[open_reads[i]].mirror_trusted = 0;
        reads[open_reads[i]].mirror_unusable_seen = 1;
      end
    endfunction

    function void mode_change_end(bit enable, bit in_sync, bit up);
      mirror_enable = enable;
      mirror_in_sync = in_sync;
      link_up = up;
      mode_changing = 0;
      if (!enable) foreach (writes[i]) if (!writes[i].completed && !writes[i].lost) writes[i].saw_disabled = 1;
    endfunction

    // West writes

    function int write_accepted(logic [9:0] tag, address_t address, line_t raw);
      write_record record = new();
      line_history line = history(address);
      record.number = writes.size();
      record.tag = tag;
      record.address = address;
      record.stored = ingress_line(raw, record.corrected, record.poisoned);
      record.corrected_late = beat_corrected(raw[575:288]);
      corrected_beat(beat_corrected(raw[287:0]));
      record.accepted_cycle = cycle;
      record.mirror_expected = mirror_enable && !mode_changing;
      record.allocated_local_only = !mirror_enable && !mode_changing;
      record.saw_disabled = !mirror_enable || mode_changing;
      if (write_by_tag[tag] >= 0) fail($sformatf("write tag %0d reused before its completion", tag));
      write_by_tag[tag] = record.number;
      last_write_by_tag[tag] = record.number;
      record.version = line.data.size();
      line.data.push_back(record.stored);
      line.writer.push_back(record.number);
      writes.push_back(record);
      open_writes++;
      return record.number;
    endfunction

    function void write_complete(int number);
      write_record record = writes[number];
      record.complete = 1;
      corrected_beat(record.corrected_late);
      corrected_words += record.corrected;
      if (record.poisoned) poisoned_writes++;
    endfunction

    function bit must_mirror(write_record record);
      return record.mirror_expected && !record.saw_disabled && !record.lost;
    endfunction

    function void check_slot(write_record record, logic [8:0] slot, string where);
      if (record.slot_known) begin
        if (record.slot != slot)
          fail($sformatf("write tag %0d: %s carries generation and entry %h, the other path %h", record.tag, where, slot,
                         record.slot));
        return;
      end
      if (slot[7:0] >= RING_ENTRIES)
        fail($sformatf("write tag %0d: %s uses entry %0d, which is held for rewrites", record.tag, where, slot[7:0]));
      if (entry_owner[slot[7:0]] >= 0)
        fail($sformatf("entry %0d given to write tag %0d while write tag %0d still holds it", slot[7:0], record.tag,
                       writes[entry_owner[slot[7:0]]].tag));
      entry_owner[slot[7:0]] = record.number;
      record.slot = slot;
      record.slot_known = 1;
    endfunction

    // a normal write whose last beat the local controller accepted
    function void local_write(logic [18:0] id, address_t address, line_t line);
      write_record record;
      int number;
      if (id[7:0] >= RING_ENTRIES) begin
        rewrite_seen(PATH_LOCAL, address, line);
        return;
      end
      while (local_next < writes.size() && writes[local_next].lost) local_next++;
      number = write_by_tag[id[18:9]];
      if (number < 0) begin
        fail($sformatf("local port write with tag %0d, which has no write in flight", id[18:9]));
        return;
      end
      record = writes[number];
      if (number != local_next)
        fail($sformatf("local port write order: tag %0d (write %0d) sent while write %0d is next", record.tag, number,
                       local_next));
      if (record.local_sent) fail($sformatf("write tag %0d sent twice on the local port", record.tag));
      if (address != record.address)
        fail($sformatf("write tag %0d reached the local port with address %h, expected %h", record.tag, address,
                       record.address));
      if (line != record.stored) fail($sformatf("write tag %0d reached the local port with wrong data", record.tag));
      check_slot(record, id[8:0], "the local port");
      record.local_sent = 1;
      record.local_cycle = cycle;
      if (number >= local_next) local_next = number + 1;
    endfunction

    function void local_commit(logic [18:0] id);
      int number;
      if (id[7:0] >= RING_ENTRIES) return;
      number = write_by_tag[id[18:9]];
      if (number < 0) return;
      if (writes[number].slot_known && writes[number].slot == id[8:0]) writes[number].local_committed = 1;
    endfunction

    function void mirror_write(logic [22:0] id, address_t address, line_t line);
      write_record record;
      int number;
      if (id[7:0] >= RING_ENTRIES) begin
        rewrite_seen(PATH_MIRROR, address, line);
        return;
      end
      number = write_by_tag[link_id_tag(id)];

      // A write handed to the transmitter just before mirroring was cleared completes at once with status 1,
      // so its frame can still leave a few cycles after the completion.
      if (number < 0) begin
        number = last_write_by_tag[link_id_tag(id)];
        if (number < 0 || !writes[number].completed || !writes[number].saw_disabled ||
            cycle - writes[number].completed_cycle > 16) begin
          fail($sformatf("mirror write frame with tag %0d, which has no write in flight", link_id_tag(id)));
          return;
        end
      end
      record = writes[number];
      if (number <= mirror_last)
        fail($sformatf("mirror write order: tag %0d (write %0d) after write %0d", record.tag, number, mirror_last));
      for (int skipped = mirror_last + 1; skipped < number; skipped++)
        if (must_mirror(writes[skipped]))
          fail($sformatf("write tag %0d was never sent to the mirror, write tag %0d after it was", writes[skipped].tag,
                         record.tag));
      if (record.allocated_local_only)
        fail($sformatf("write tag %0d sent to the mirror although mirroring was off", record.tag));
      if (record.mirror_sent) fail($sformatf("write tag %0d sent twice to the mirror", record.tag));
      if (address != record.address)
        fail($sformatf("write tag %0d reached the mirror with address %h, expected %h", record.tag, address,
                       record.address));
      if (line != record.stored) fail($sformatf("write tag %0d reached the mirror with wrong data", record.tag));
      if (link_id_epoch(id) != epoch)
        fail($sformatf("write tag %0d carries epoch %0d on the link, the mirror epoch is %0d", record.tag,
                       link_id_epoch(id), epoch));
      check_slot(record, link_id_slot(id), "the link identifier");
      record.link_id = id;
      record.mirror_sent = 1;
      if (number > mirror_last) mirror_last = number;
    endfunction

    // an acknowledge as the mirror controller sends it
    function void mirror_ack(logic [22:0] id);
      int number;
      if (id[7:0] >= RING_ENTRIES) return;
      number = write_by_tag[link_id_tag(id)];
      if (number >= 0 && writes[number].mirror_sent && writes[number].link_id == id && link_id_epoch(id) == epoch) begin
        writes[number].mirror_acked = 1;
        return;
      end
      if (link_id_epoch(id) != epoch) stale_acks++;
    endfunction

    function void completion(logic [9:0] tag, logic [1:0] status);
      write_record record;
      line_history line;
      int number = write_by_tag[tag];
      completions++;
      status_count[status]++;
      if (number < 0) begin
        fail($sformatf("completion with tag %0d, which has no write in flight", tag));
        return;
      end
      record = writes[number];
      if (!record.complete) fail($sformatf("completion of write tag %0d before its last beat", tag));
      if (!record.local_committed)
        fail($sformatf("completion of write tag %0d before the local controller committed it", tag));
      case (status)
        2'd0: begin
          if (record.poisoned) fail($sformatf("write tag %0d had an uncorrectable word but completed with status 0", tag));
          else if (!record.mirror_acked)
            fail($sformatf("write tag %0d completed mirrored without a mirror acknowledge", tag));
          mirrored_completions++;
        end
        2'd1: begin
          if (record.poisoned) fail($sformatf("write tag %0d had an uncorrectable word but completed with status 1", tag));
          else if (!record.saw_disabled)
            fail($sformatf("write tag %0d completed local only while mirroring stayed on", tag));
        end
        2'd2: begin
          if (!record.poisoned) fail($sformatf("write tag %0d completed poisoned without an uncorrectable word", tag));
          else if (must_mirror(record) && !record.mirror_acked)
            fail($sformatf("poisoned write tag %0d completed before the mirror acknowledge", tag));
        end
        default: fail($sformatf("write tag %0d completed with status 3", tag));
      endcase
      record.completed = 1;
      record.completed_cycle = cycle;
      open_writes--;
      if (cycle - record.accepted_cycle > longest_write) begin
        longest_write = cycle - record.accepted_cycle;
        longest_write_tag = int'(tag);
      end
      write_by_tag[tag] = -1;
      if (record.slot_known && entry_owner[record.slot[7:0]] == number) entry_owner[record.slot[7:0]] = -1;
      line = history(record.address);
      if (record.version > line.floor) begin
        line.floor_before = line.floor;
        line.floor_cycle = cycle;
        line.floor = record.version;
      end
    endfunction

    // West reads

    function void read_accepted(logic [9:0] tag, address_t address);
      read_record record = new();
      line_history line = history(address);
      int ahead = writes.size();
      while (ahead > 0 && writes[ahead - 1].accepted_cycle >= cycle) ahead--;
      record.number = reads.size();
      record.tag = tag;
      record.address = address;
      record.accepted_cycle = cycle;
      record.floor = (line.floor_cycle == cycle) ? line.floor_before : line.floor;
      record.writes_before = ahead;
      record.mirror_trusted = !mode_changing;
      record.mirror_unusable_seen = !mirror_usable();
      if (read_by_tag[tag] >= 0) fail($sformatf("read tag %0d reused before its response", tag));
      read_by_tag[tag] = record.number;
      reads.push_back(record);
      open_reads.push_back(record.number);
    endfunction

    function int expected_first_path(address_t address);
      if (!mirror_usable()) return PATH_LOCAL;
      case (policy)
        0: return PATH_LOCAL;
        1: return PATH_MIRROR;
        3: return address[0] ? PATH_MIRROR : PATH_LOCAL;
        default: return -1;
      endcase
    endfunction

    // The requests of reads to one line can go out in any order, so a request is tied to no read. It is a
    // retry when the other copy has returned a failing line of that address that no retry has answered yet.
    function void read_request(int path, address_t address, int index, int request_epoch);
      request_record request = new();
      read_record oldest;
      int oldest_number = -1;
      foreach (open_reads[n]) begin
        if (reads[open_reads[n]].address == address) begin
          oldest_number = open_reads[n];
          break;
        end
      end
      if (oldest_number < 0) begin
        fail($sformatf("%s read request for line %h, which has no read waiting for it",
                       path == PATH_LOCAL ? "local" : "mirror", address));
        return;
      end
      oldest = reads[oldest_number];
      foreach (requests[k]) begin
        if (requests[k].open && !requests[k].lost && requests[k].path == path && requests[k].index == index &&
            path == PATH_LOCAL)
          fail($sformatf("local read index %0d reused while its read is open", index));
      end
      if (path == PATH_MIRROR && request_epoch != epoch && !mode_changing)
        fail($sformatf("mirror read of line %h carries epoch %0d, the mirror epoch is %0d", address, request_epoch, epoch));
      if (path == PATH_MIRROR && !mirror_usable() && !mode_changing)
        fail($sformatf("mirror read of line %h sent while the mirror is not usable", address));

      // every write accepted before the oldest read of the line is on this path already
      for (int w = oldest.writes_before - 1; w >= 0 && w >= oldest.writes_before - 300; w--) begin
        if (path == PATH_LOCAL && !writes[w].lost && !writes[w].local_sent)
          fail($sformatf("local read of line %h sent before write tag %0d accepted ahead of it", address,
                         writes[w].tag));
        if (path == PATH_MIRROR && must_mirror(writes[w]) && !writes[w].mirror_sent)
          fail($sformatf("mirror read of line %h sent before write tag %0d accepted ahead of it", address,
                         writes[w].tag));
      end

      request.path = path;
      request.address = address;
      request.index = index;
      request.request_epoch = request_epoch;
      request.cycle = cycle;
      request.doubtful = mode_changing && path == PATH_MIRROR;
      foreach (retries[r]) begin
        if (retries[r].address == address && retries[r].failing_path != path && !retries[r].issued) begin
          retries[r].issued = 1;
          retries[r].request = request;
          request.retry = 1;
          retried_reads++;
          break;
        end
      end
      if (!request.retry) begin
        int expected = expected_first_path(address);
        first_requests[path]++;
        if (policy_known && !mode_changing && oldest.accepted_cycle > policy_cycle && expected >= 0 &&
            expected != path)
          fail($sformatf("read of line %h went to the %s copy first under policy %0d", address,
                         path == PATH_LOCAL ? "local" : "mirror", policy));
      end
      requests.push_back(request);
    endfunction

    // read data as a controller returns it; a return that no request waits for is ignored
    function void read_return(int path, int index, int return_epoch, line_t line);
      foreach (requests[k]) begin
        request_record request = requests[k];
        if (request.open && !request.lost && request.path == path && request.index == index &&
            (path == PATH_LOCAL || request.request_epoch == return_epoch)) begin
          retry_record retry;
          request.open = 0;
          request.returned = 1;
          request.doubtful |= mode_changing && path == PATH_MIRROR;
          request.line = line;
          request.good = line_good(line);
          if (!request.good && !request.retry) begin
            retry = new();
            retry.address = request.address;
            retry.failing_path = path;
            retry.failure = request;
            retries.push_back(retry);
          end
          foreach (retries[r]) if (retries[r].request == request) retries[r].partner_good = request.good;
          return;
        end
      end
    endfunction

    function bit line_is_candidate(read_record record, line_t line);
      line_history history_of_line = history(record.address);
      for (int k = record.floor; k < history_of_line.data.size(); k++)
        if (history_of_line.data[k] == line) return 1;
      return 0;
    endfunction

    // The earliest unused return of the line since the read was accepted, on a path (-1 for any) and of a
    // kind. A mirror return that came back while the mode was changing is taken last, because the block may
    // have dropped it and read the local copy again.
    function int find_return(read_record record, int path, int good, bit match, line_t line);
      for (int pass = 0; pass < 2; pass++) begin
        foreach (requests[k]) begin
          request_record request = requests[k];
          if (!request.returned || request.consumed || request.address != record.address) continue;
          if (request.cycle < record.accepted_cycle || request.doubtful != pass[0]) continue;
          if (path >= 0 && request.path != path) continue;
          if (good >= 0 && request.good != good[0]) continue;
          if (match && request.line != line) continue;
          return k;
        end
      end
      return -1;
    endfunction

    function void read_response(logic [9:0] tag, line_t line, logic [1:0] status);
      read_record record;
      int used;
      int failed;
      int number = read_by_tag[tag];
      responses++;
      status_count[status]++;
      if (number < 0) begin
        fail($sformatf("read response with tag %0d, which has no read in flight", tag));
        return;
      end
      record = reads[number];
      case (status)
        2'd0: begin
          used = find_return(record, -1, 1, 1, line);
          if (!line_good(line)) fail($sformatf("read tag %0d status 0 with a failing line", tag));
          else if (used < 0) begin
            fail($sformatf("read tag %0d of line %h returned a line that no copy returned", tag, record.address));
            show_line(record.address);
          end
          else if (!line_is_candidate(record, line))
            fail($sformatf("read tag %0d of line %h returned data older than a completed write, or a mix", tag,
                           record.address));
          if (used >= 0) requests[used].consumed = 1;
        end
        2'd1: begin
          recovered_reads++;
          used = find_return(record, -1, 1, 1, line);
          if (!line_good(line)) fail($sformatf("read tag %0d status 1 with a failing line", tag));
          else if (used < 0) fail($sformatf("read tag %0d of line %h recovered a line that no copy returned", tag,
                                            record.address));
          else if (!line_is_candidate(record, line))
            fail($sformatf("read tag %0d of line %h recovered data older than a completed write, or a mix", tag,
                           record.address));
          if (used >= 0) begin
            requests[used].consumed = 1;
            failed = find_return(record, 1 - requests[used].path, 0, 0, line);
            if (failed < 0) fail($sformatf("read tag %0d status 1 although no copy failed", tag));
            else requests[failed].consumed = 1;
          end
        end
        2'd2: begin
          poisoned_reads++;
          used = find_return(record, -1, 0, 1, line);
          if (used < 0) begin
            fail($sformatf("read tag %0d of line %h status 2 with a line that no failing copy returned", tag,
                           record.address));
          end else begin
            requests[used].consumed = 1;
            failed = find_return(record, 1 - requests[used].path, 0, 0, line);
            if (failed >= 0) requests[failed].consumed = 1;
            else if (!record.mirror_unusable_seen)
              fail($sformatf("read tag %0d status 2 without trying the partner copy", tag));

            // a retry at a mirror that went away may be read again from the failing local copy first
            if (record.mirror_unusable_seen)
              for (int again = find_return(record, PATH_LOCAL, 0, 1, line); again >= 0;
                   again = find_return(record, PATH_LOCAL, 0, 1, line))
                requests[again].consumed = 1;
          end
        end
        default: fail($sformatf("read tag %0d answered with status 3", tag));
      endcase
      for (int r = retries.size() - 1; r >= 0; r--)
        if (!retries[r].issued && retries[r].failure.consumed) retries.delete(r);
      record.responded = 1;
      read_by_tag[tag] = -1;
      foreach (open_reads[n]) begin
        if (open_reads[n] == number) begin
          open_reads.delete(n);
          break;
        end
      end
    endfunction

    function void show_line(address_t address);
      foreach (requests[k])
        if (requests[k].address == address)
          $display("  request path %0d index %0d cycle %0d retry %0d returned %0d good %0d consumed %0d",
                   requests[k].path, requests[k].index, requests[k].cycle, requests[k].retry, requests[k].returned,
                   requests[k].good, requests[k].consumed);
      foreach (reads[r])
        if (reads[r].address == address && reads[r].accepted_cycle + 3000 > cycle)
          $display("  read tag %0d accepted %0d responded %0d lost %0d", reads[r].tag, reads[r].accepted_cycle,
                   reads[r].responded, reads[r].lost);
    endfunction

    // After quiescence every local return went to exactly one response, and a mirror return may be left
    // over only when the mode changed while it was outstanding.
    function void check_returns_used();
      foreach (requests[k]) begin
        if (requests[k].lost || requests[k].consumed) continue;
        if (requests[k].path == PATH_LOCAL && requests[k].returned) begin
          fail($sformatf("local read data of line %h (index %0d) never reached a response", requests[k].address,
                         requests[k].index));
          show_line(requests[k].address);
        end
      end
      requests.delete();
      for (int r = retries.size() - 1; r >= 0; r--)
        if (!(retries[r].issued && retries[r].partner_good)) retries.delete(r);
    endfunction

    // Rewrites: only a copy that failed a read may get one, and with the line as its path last wrote it
    function void rewrite_seen(int path, address_t address, line_t line);
      int found = -1;
      foreach (retries[r]) begin
        if (retries[r].address == address && retries[r].failing_path == path && retries[r].partner_good) begin
          found = r;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("rewrite of line %h to the %s copy without a recovered read", address,
                       path == PATH_LOCAL ? "local" : "mirror"));
        return;
      end
      retries.delete(found);
      if (!line_good(line)) fail($sformatf("rewrite of line %h carries a failing line", address));
      if (path == PATH_LOCAL) rewrites_local++;
      else rewrites_mirror++;
    endfunction

    // Core reset: everything in flight is lost, but the lines it may have written stay possible
    function void core_reset();
      foreach (writes[i]) begin
        if (!writes[i].completed && !writes[i].lost) begin
          writes[i].lost = 1;
          write_by_tag[writes[i].tag] = -1;
        end
      end
      foreach (open_reads[n]) begin
        reads[open_reads[n]].lost = 1;
        read_by_tag[reads[open_reads[n]].tag] = -1;
      end
      open_reads.delete();
      foreach (entry_owner[i]) entry_owner[i] = -1;
      foreach (requests[k]) requests[k].lost = 1;
      retries.delete();
      open_writes = 0;
      local_next = writes.size();
      mirror_last = writes.size() - 1;
      mirror_enable = 0;
      mirror_in_sync = 0;
      link_up = 0;
      epoch = 0;
      policy = 0;
      clear_counts();
      corrected_count = 0;
      ce_threshold = 0;
      ce_status = 0;
      ce_crossed = 0;
      ce_hold = 0;
      ce_beats.delete();
    endfunction

    function int writes_in_flight();
      return open_writes;
    endfunction

    function int reads_in_flight();
      return open_reads.size();
    endfunction

    function line_t latest(address_t address);
      line_history line = history(address);
      return line.data[line.data.size() - 1];
    endfunction

    // after quiescence: a copy holds the latest line unless a lost or local-only write explains it
    function bit copy_may_hold(address_t address, line_t line);
      line_history line_of = history(address);
      for (int k = line_of.floor; k < line_of.data.size(); k++) if (line_of.data[k] == line) return 1;
      return 0;
    endfunction
  endclass

endpackage
