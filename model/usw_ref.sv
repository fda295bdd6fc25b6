package usw_ref;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int PORTS = 8;
  localparam int CLASSES = 2;
  localparam int DEVICES = 128;
  localparam int COUNTERS = 5;
  localparam int UNIT_BYTES = 32;
  localparam int MAX_FRAME_BYTES = 288;
  localparam int BUFFER_UNITS [CLASSES] = '{64, 32};

  // counter numbers of the register map
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_CRC = 1;
  localparam int COUNT_NAC = 2;
  localparam int COUNT_REPLAY = 3;
  localparam int COUNT_DROPPED = 4;

  function automatic int frame_units(int bytes);
    return (bytes + UNIT_BYTES - 1) / UNIT_BYTES;
  endfunction

  class usw_ref_frame;
    byte unsigned data[];
    int source;
    int traffic_class;
    int serial;
    int output_port;
    bit optional;
    bit delivered;
    bit acknowledged;
    realtime sent_at;
    realtime delivered_at;

    function new(int source, int traffic_class, int serial);
      this.source = source;
      this.traffic_class = traffic_class;
      this.serial = serial;
      output_port = -1;
      optional = 0;
      delivered = 0;
      acknowledged = 0;
      sent_at = 0;
      delivered_at = 0;
    endfunction

    function int units();
      return frame_units(data.size());
    endfunction

    function string describe();
      return $sformatf("frame %0d.%0d (input %0d, TC%0d, %0d bytes, device %0d)", source, serial, source,
                       traffic_class, data.size(), data[0] & 8'h7f);
    endfunction
  endclass

  class usw_ref_switch;
    bit route_valid [DEVICES];
    int route_port [DEVICES];
    usw_ref_frame expected [PORTS][CLASSES][PORTS][$];

    // each counter is known between a lower and an upper bound
    longint unsigned count_low [PORTS][COUNTERS];
    longint unsigned count_high [PORTS][COUNTERS];

    int delivered_frames;
    int lost_frames;
    int dropped_frames;
    longint unsigned delivered_bytes [PORTS];

    function new();
      foreach (route_valid[i]) begin
        route_valid[i] = 0;
        route_port[i] = 0;
      end
      clear_counters();
      delivered_frames = 0;
      lost_frames = 0;
      dropped_frames = 0;
      foreach (delivered_bytes[i]) delivered_bytes[i] = 0;
    endfunction

    function void clear_counters();
      foreach (count_low[p, k]) begin
        count_low[p][k] = 0;
        count_high[p][k] = 0;
      end
    endfunction

    function void set_route(int device, bit valid, int port);
      route_valid[device] = valid;
      route_port[device] = port;
    endfunction

    // routing at the frame's first transmission
    // a dropped frame counts as dropped, not as accepted
    function int frame_in(usw_ref_frame frame);
      int device = frame.data[0] & 8'h7f;
      if (!route_valid[device]) begin
        frame.output_port = -1;
        count_high[frame.source][COUNT_DROPPED]++;
        return -1;
      end
      frame.output_port = route_port[device];
      count_high[frame.source][COUNT_ACCEPTED]++;
      expected[frame.output_port][frame.traffic_class][frame.source].push_back(frame);
      return frame.output_port;
    endfunction

    // the link layer acknowledged the frame, so it was accepted exactly once
    function void frame_acknowledged(usw_ref_frame frame);
      if (frame.acknowledged) return;
      frame.acknowledged = 1;
      if (frame.output_port < 0) begin
        count_low[frame.source][COUNT_DROPPED]++;
        dropped_frames++;
      end else begin
        count_low[frame.source][COUNT_ACCEPTED]++;
      end
    endfunction

    // a frame that was sent but whose fate is unknown after a link restart
    function void frame_uncertain(usw_ref_frame frame);
      if (frame.acknowledged) return;
      frame.optional = 1;
    endfunction

    // every frame already inside the switch toward this output may be lost
    function void output_uncertain(int output_port);
      for (int c = 0; c < CLASSES; c++)
        for (int i = 0; i < PORTS; i++)
          foreach (expected[output_port][c][i][k]) expected[output_port][c][i][k].optional = 1;
    endfunction

    // a core reset empties the switch and clears the counters
    function void core_reset();
      for (int o = 0; o < PORTS; o++) output_uncertain(o);
      clear_counters();
    endfunction

    function void add_count(int port, int counter, int low, int high);
      count_low[port][counter] += low;
      count_high[port][counter] += high;
    endfunction

    function bit count_matches(int port, int counter, longint unsigned value);
      longint unsigned low = count_low[port][counter] & 64'hffff_ffff;
      longint unsigned span = count_high[port][counter] - count_low[port][counter];
      return ((value - low) & 64'hffff_ffff) <= span;
    endfunction

    static function bit same_data(usw_ref_frame frame, const ref byte unsigned data[]);
      if (frame.data.size() != data.size()) return 0;
      foreach (data[i]) if (frame.data[i] != data[i]) return 0;
      return 1;
    endfunction

    // a frame left the switch: find it at the head of one input's stream, skipping only frames that may be lost
    function usw_ref_frame frame_out(int output_port, int traffic_class, const ref byte unsigned data[],
                                     input realtime now);
      int best_input = -1;
      int best_index = 0;
      for (int i = 0; i < PORTS; i++) begin
        int k = 0;
        while (k < expected[output_port][traffic_class][i].size()) begin
          usw_ref_frame candidate = expected[output_port][traffic_class][i][k];
          if (same_data(candidate, data)) begin
            if (best_input < 0 || k < best_index) begin
              best_input = i;
              best_index = k;
            end
            break;
          end
          if (!candidate.optional) break;
          k++;
        end
      end
      if (best_input < 0) return null;
      for (int k = 0; k < best_index; k++) begin
        void'(expected[output_port][traffic_class][best_input].pop_front());
        lost_frames++;
      end
      begin
        usw_ref_frame frame = expected[output_port][traffic_class][best_input].pop_front();
        frame.delivered = 1;
        frame.delivered_at = now;
        delivered_frames++;
        delivered_bytes[output_port] += data.size();
        return frame;
      end
    endfunction

    // the frames each input owes this output and class next, for an error report
    function string heads(int output_port, int traffic_class);
      string text = "";
      for (int i = 0; i < PORTS; i++)
        foreach (expected[output_port][traffic_class][i][k]) begin
          usw_ref_frame frame = expected[output_port][traffic_class][i][k];
          text = {text, $sformatf("\n  expected %s%s", frame.describe(), frame.optional ? ", may be lost" : "")};
          if (!frame.optional || k >= 2) break;
        end
      return text;
    endfunction

    function int outstanding(int output_port = -1, bit mandatory_only = 1);
      int total = 0;
      for (int o = 0; o < PORTS; o++) begin
        if (output_port >= 0 && o != output_port) continue;
        for (int c = 0; c < CLASSES; c++)
          for (int i = 0; i < PORTS; i++)
            foreach (expected[o][c][i][k])
              if (!mandatory_only || !expected[o][c][i][k].optional) total++;
      end
      return total;
    endfunction

    // frames that never arrived: an error for each mandatory one
    function int finish(output string report);
      int missing = 0;
      report = "";
      for (int o = 0; o < PORTS; o++)
        for (int c = 0; c < CLASSES; c++)
          for (int i = 0; i < PORTS; i++)
            while (expected[o][c][i].size() > 0) begin
              usw_ref_frame frame = expected[o][c][i].pop_front();
              if (frame.optional) begin
                lost_frames++;
              end else begin
                missing++;
                if (missing <= 8)
                  report = {report, $sformatf("  %s never left output %0d\n", frame.describe(), o)};
              end
            end
      return missing;
    endfunction
  endclass

endpackage
