  // test vectors of up to three cases at once
  localparam logic [255:0] UNREAD = {8{32'hDEC0ADDE}};

  logic [255:0] feat_mem [SLOTS * MAX_PIXELS * 5];
  logic [255:0] prob_mem [SLOTS * MAX_PIXELS * 4];
  logic [255:0] prev_mem [SLOTS * PREV_WORDS];
  logic [31:0] outside_mem [SLOTS * MAX_PIXELS];
  logic [31:0] regs_mem [SLOTS * REG_WORDS];
  logic [31:0] info_mem [SLOTS * 4];
  logic [31:0] groups_mem [SLOTS * 2 * MAX_SETS];

  string case_name [SLOTS] = '{default: ""};
  bit case_loaded [SLOTS] = '{default: 1'b0};
  int case_pixels [SLOTS] = '{default: 0};
  int case_sets [SLOTS] = '{default: 1};
  int case_set_pixels [SLOTS] = '{default: 0};
  int case_first_row [SLOTS] = '{default: 0};
  int case_off [SLOTS] = '{default: 0};
  logic [31:0] image_base [SLOTS] = '{default: '0};
  logic [31:0] image_stride [SLOTS] = '{default: '0};

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic longint unsigned image_end(int slot);
    return longint'(image_base[slot]) + longint'(image_stride[slot]) * HEIGHT;
  endfunction

  function automatic bit images_overlap(int slot);
    for (int other = 0; other < SLOTS; other++)
      if (other != slot && case_loaded[other] &&
          longint'(image_base[slot]) < image_end(other) && longint'(image_base[other]) < image_end(slot))
        return 1'b1;
    return 1'b0;
  endfunction

  // a missing or short file ends the run, so that no check is skipped quietly
  task automatic load_case(input int slot, input string name);
    string folder;
    string files [6];
    int pixels;

    folder = {"tests/cases/", name, "/"};
    files = '{"info.hex", "regs.hex", "prev.hex", "feat.hex", "prob.hex", "outside.hex"};
    foreach (files[i])
      if (!file_present({folder, files[i]})) begin
        fail($sformatf("missing test vector file %s%s", folder, files[i]));
        finish_run();
      end

    for (int i = 0; i < 4; i++) info_mem[slot * 4 + i] = UNREAD[31:0];
    $readmemh({folder, "info.hex"}, info_mem, slot * 4, slot * 4 + 3);
    pixels = int'(info_mem[slot * 4]);
    if (info_mem[slot * 4 + 3] === UNREAD[31:0] || pixels < 1 || pixels > MAX_PIXELS ||
        info_mem[slot * 4 + 3] > HEIGHT - PREV_ROWS) begin
      fail($sformatf("%sinfo.hex gives %0d pixels", folder, pixels));
      finish_run();
    end

    regs_mem[slot * REG_WORDS + REG_WORDS - 1] = UNREAD[31:0];
    prev_mem[slot * PREV_WORDS + PREV_WORDS - 1] = UNREAD;
    feat_mem[slot * MAX_PIXELS * 5 + pixels * 5 - 1] = UNREAD;
    prob_mem[slot * MAX_PIXELS * 4 + pixels * 4 - 1] = UNREAD;
    outside_mem[slot * MAX_PIXELS + pixels - 1] = UNREAD[31:0];

    $readmemh({folder, "regs.hex"}, regs_mem, slot * REG_WORDS, slot * REG_WORDS + REG_WORDS - 1);
    $readmemh({folder, "prev.hex"}, prev_mem, slot * PREV_WORDS, slot * PREV_WORDS + PREV_WORDS - 1);
    $readmemh({folder, "feat.hex"}, feat_mem, slot * MAX_PIXELS * 5, slot * MAX_PIXELS * 5 + pixels * 5 - 1);
    $readmemh({folder, "prob.hex"}, prob_mem, slot * MAX_PIXELS * 4, slot * MAX_PIXELS * 4 + pixels * 4 - 1);
    $readmemh({folder, "outside.hex"}, outside_mem, slot * MAX_PIXELS, slot * MAX_PIXELS + pixels - 1);

    if (regs_mem[slot * REG_WORDS + REG_WORDS - 1] === UNREAD[31:0] ||
        prev_mem[slot * PREV_WORDS + PREV_WORDS - 1] === UNREAD ||
        feat_mem[slot * MAX_PIXELS * 5 + pixels * 5 - 1] === UNREAD ||
        prob_mem[slot * MAX_PIXELS * 4 + pixels * 4 - 1] === UNREAD ||
        outside_mem[slot * MAX_PIXELS + pixels - 1] === UNREAD[31:0]) begin
      fail($sformatf("a file in %s is shorter than %0d pixels", folder, pixels));
      finish_run();
    end

    // a case with weight sets holds a frame of each, over the same pixels
    case_sets[slot] = 1;
    if (file_present({folder, "groups.hex"})) begin
      for (int i = 0; i < 2 * MAX_SETS; i++) groups_mem[slot * 2 * MAX_SETS + i] = UNREAD[31:0];
      $readmemh({folder, "groups.hex"}, groups_mem, slot * 2 * MAX_SETS, slot * 2 * MAX_SETS + 2 * MAX_SETS - 1);
      while (case_sets[slot] < MAX_SETS && groups_mem[slot * 2 * MAX_SETS + 2 * case_sets[slot]] !== UNREAD[31:0])
        case_sets[slot]++;
      if (case_sets[slot] < 2 || pixels % case_sets[slot] != 0) begin
        fail($sformatf("%sgroups.hex gives %0d weight sets for %0d pixels", folder, case_sets[slot], pixels));
        finish_run();
      end
    end

    case_name[slot] = name;
    case_pixels[slot] = pixels;
    case_set_pixels[slot] = pixels / case_sets[slot];
    case_first_row[slot] = int'(info_mem[slot * 4 + 3]);
    case_off[slot] = int'($signed(info_mem[slot * 4 + 1]));
    image_base[slot] = regs_mem[slot * REG_WORDS + 15] & 32'hFFFF_FF00;
    image_stride[slot] = regs_mem[slot * REG_WORDS + 16] & 32'hFFFF_FF00;
    if (image_stride[slot] < WIDTH * 32) begin
      fail($sformatf("%sregs.hex gives PREV_STRIDE 0x%08h, below one row", folder, image_stride[slot]));
      finish_run();
    end

    // the NoC model tells the images apart by address, so a case whose image
    // would overlap another is moved; PREV_BASE changes no result
    case_loaded[slot] = 1'b1;
    if (images_overlap(slot) || image_end(slot) > 64'h1_0000_0000)
      image_base[slot] = 32'h4000_0000 + 32'(slot) * 32'h0800_0000;
    note($sformatf("case %s in slot %0d: %0d pixels, image at 0x%08h, stride 0x%0h",
                   name, slot, pixels, image_base[slot], image_stride[slot]));
  endtask
