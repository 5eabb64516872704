// ======================================================================
// case_data.svh: reference-model case files and their checks
// ======================================================================

  // ====================================================================
  // Case contents
  // ====================================================================

  string       case_name;
  logic [31:0] case_network  [STATES];
  logic [31:0] case_fanout   [FANOUT_ENTRIES];
  logic [31:0] case_settings [4];
  logic [31:0] case_scores   [MAX_FRAMES * BEATS];
  logic [31:0] case_word_end [MAX_FRAMES];
  logic [31:0] case_backptr  [MAX_RECORDS + 1];
  logic [31:0] case_frames   [MAX_FRAMES];
  int          case_frame_count;
  int          case_record_count;
  int          records_before [MAX_FRAMES + 1];

  // windows as last written
  logic [31:0] loaded_network [STATES];
  logic [31:0] loaded_fanout  [FANOUT_ENTRIES];
  bit          grammar_loaded = 1'b0;

  function automatic int requested_groups(int frame);
    return int'(case_frames[frame][8:0]);
  endfunction

  function automatic int fanout_slots(int frame);
    return int'(case_frames[frame][31:16]);
  endfunction

  // ====================================================================
  // Reading a case
  // ====================================================================

  task automatic load_case(input string name);
    string folder;
    int    frame;
    int    count [MAX_FRAMES];

    // A missing file leaves its array as the last case loaded it, so the counts are cleared first.
    case_name = name;
    folder    = {"tests/cases/", name, "/"};
    case_settings[3] = '0;
    case_backptr[0]  = '0;
    $readmemh({folder, "network.hex"},  case_network);
    $readmemh({folder, "fanout.hex"},   case_fanout);
    $readmemh({folder, "settings.hex"}, case_settings);
    $readmemh({folder, "scores.hex"},   case_scores);
    $readmemh({folder, "word_end.hex"}, case_word_end);
    $readmemh({folder, "backptr.hex"},  case_backptr);
    $readmemh({folder, "frames.hex"},   case_frames);

    case_frame_count  = int'(case_settings[3]);
    case_record_count = int'(case_backptr[0]);
    if (case_frame_count < 1 || case_frame_count > MAX_FRAMES)
      fatal($sformatf("case %s: %0d frames, the testbench holds 1 to %0d", name, case_frame_count, MAX_FRAMES));
    if (case_record_count < 1 || case_record_count > MAX_RECORDS)
      fatal($sformatf("case %s: %0d records, the testbench holds 1 to %0d", name, case_record_count, MAX_RECORDS));

    // records per frame
    foreach (count[f])
      count[f] = 0;
    frame = 0;
    for (int r = 0; r < case_record_count; r++) begin
      while (frame < case_frame_count && (frame % RING) != int'(case_backptr[r + 1][31:23]))
        frame++;
      if (frame >= case_frame_count)
        fatal($sformatf("case %s: record %0d (0x%08h) is out of frame order", name, r, case_backptr[r + 1]));
      count[frame]++;
    end
    records_before[0] = 0;
    for (int f = 0; f < case_frame_count; f++)
      records_before[f + 1] = records_before[f] + count[f];

    $display("case %s: %0d frames, %0d records, beam 0x%0h, prune 0x%0h, start list %0d",
             name, case_frame_count, case_record_count, case_settings[0], case_settings[1], case_settings[2]);
  endtask

  // ====================================================================
  // Grammar and settings
  // ====================================================================

  // Only words that differ from the last load are written, to save bus time between cases.
  task automatic load_grammar();
    for (int s = 0; s < STATES; s++)
      if (!grammar_loaded || loaded_network[s] !== case_network[s]) begin
        write_register(NETWORK_BASE + 14'(4 * s), case_network[s]);
        loaded_network[s] = case_network[s];
      end
    for (int i = 0; i < FANOUT_ENTRIES; i++)
      if (!grammar_loaded || loaded_fanout[i] !== case_fanout[i]) begin
        write_register(FANOUT_BASE + 14'(4 * i), case_fanout[i]);
        loaded_fanout[i] = case_fanout[i];
      end
    grammar_loaded = 1'b1;
  endtask

  task automatic write_settings();
    write_register(ADDR_BEAM,       case_settings[0]);
    write_register(ADDR_PRUNE,      case_settings[1]);
    write_register(ADDR_START_LIST, case_settings[2]);
  endtask

  task automatic check_settings();
    read_expect(ADDR_BEAM,       case_settings[0] & BEAM_MASK,       OKAY);
    read_expect(ADDR_PRUNE,      case_settings[1] & PRUNE_MASK,      OKAY);
    read_expect(ADDR_START_LIST, case_settings[2] & START_LIST_MASK, OKAY);
  endtask

  // ====================================================================
  // Backpointer ring
  // ====================================================================

  // Records first to last - 1, which must all still be in the ring.
  task automatic check_records(input int first, input int last);
    int          wrong;
    logic [31:0] data;

    wrong = 0;
    for (int r = first; r < last; r++) begin
      read_register(BACKPTR_BASE + 14'(4 * (r % RING)), data);
      if (data !== case_backptr[r + 1]) begin
        wrong++;
        if (wrong <= 4)
          report_error($sformatf("case %s: backpointer record %0d (index %0d) is 0x%08h, expected 0x%08h",
                                 case_name, r, r % RING, data, case_backptr[r + 1]));
      end
    end
    if (wrong > 4)
      report_error($sformatf("case %s: %0d backpointer records wrong in all", case_name, wrong));
    records_checked += last - first;
  endtask
