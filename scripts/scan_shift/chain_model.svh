logic probe_qn [CHAIN_COUNT][STAGE_LIMIT];
logic probe_d [CHAIN_COUNT][STAGE_LIMIT];
logic probe_enable [CHAIN_COUNT][STAGE_LIMIT];

logic [7:0] stage_code [CHAIN_COUNT * STAGE_LIMIT];
bit model_value [CHAIN_COUNT][STAGE_LIMIT];
bit model_known [CHAIN_COUNT][STAGE_LIMIT];
bit capture_value [CHAIN_COUNT][STAGE_LIMIT];
bit capture_enable [CHAIN_COUNT][STAGE_LIMIT];
bit capture_sampled;

longint compared [CHAIN_COUNT];
longint probes_checked;
int mismatches;
int probe_mismatches;
int errors;

`include "chain_probes.svh"

function automatic bit stage_invert(int chain, int stage);
  return stage_code[chain * STAGE_LIMIT + stage][0];
endfunction

function automatic bit stage_is_scan(int chain, int stage);
  return stage_code[chain * STAGE_LIMIT + stage][1];
endfunction

// top-level stages run on phase 0, and stages of partition p on phase p
function automatic int stage_phase(int chain, int stage);
  int block = int'(stage_code[chain * STAGE_LIMIT + stage][4:2]);
  return block == 0 ? 0 : block - 1;
endfunction

task automatic fail(string message);
  errors++;
  if (errors <= 20)
    $display("error at %0.3f ns: %s", $realtime, message);
endtask

task automatic load_stage_codes();
  string file_name;
  if (!$value$plusargs("stages=%s", file_name))
    $fatal(1, "no +stages=FILE given");
  for (int index = 0; index < CHAIN_COUNT * STAGE_LIMIT; index++)
    stage_code[index] = 8'hff;
  $readmemh(file_name, stage_code);
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    for (int stage = 0; stage < CHAIN_LENGTH[chain]; stage++)
      if (stage_code[chain * STAGE_LIMIT + stage] == 8'hff)
        $fatal(1, "%s has no code for chain %0d stage %0d", file_name, chain, stage);
    if (stage_phase(chain, CHAIN_LENGTH[chain] - 1) != 0)
      $fatal(1, "chain %0d does not end on a phase 0 stage", chain);
  end
endtask

// one clock edge of one phase: stages of that phase take their predecessor's value, the last stage first
task automatic shift_phase(int phase, logic [CHAIN_COUNT-1:0] port_in);
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    for (int stage = CHAIN_LENGTH[chain] - 1; stage >= 0; stage--) begin
      if (stage_phase(chain, stage) != phase)
        continue;
      if (stage == 0) begin
        model_value[chain][0] = port_in[chain] ^ stage_invert(chain, 0);
        model_known[chain][0] = 1'b1;
      end else begin
        model_value[chain][stage] = model_value[chain][stage - 1] ^ stage_invert(chain, stage);
        model_known[chain][stage] = model_known[chain][stage - 1];
      end
    end
  end
endtask

task automatic sample_capture();
  for (int chain = 0; chain < CHAIN_COUNT; chain++)
    for (int stage = 0; stage < CHAIN_LENGTH[chain]; stage++) begin
      capture_value[chain][stage] = probe_d[chain][stage];
      capture_enable[chain][stage] = probe_enable[chain][stage];
    end
  capture_sampled = 1'b1;
endtask

// a capture edge: scan flops whose clock gate is open take their functional input (QN inverts it),
// and plain flops in the path (scan retiming) keep shifting
task automatic capture_all(logic [CHAIN_COUNT-1:0] port_in);
  if (!capture_sampled)
    fail("capture edge without sampled functional inputs");
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    for (int stage = CHAIN_LENGTH[chain] - 1; stage >= 0; stage--) begin
      if (stage_is_scan(chain, stage)) begin
        if (capture_enable[chain][stage]) begin
          model_value[chain][stage] = !capture_value[chain][stage];
          model_known[chain][stage] = 1'b1;
        end
      end else if (stage == 0) begin
        model_value[chain][0] = port_in[chain] ^ stage_invert(chain, 0);
        model_known[chain][0] = 1'b1;
      end else begin
        model_value[chain][stage] = model_value[chain][stage - 1] ^ stage_invert(chain, stage);
        model_known[chain][stage] = model_known[chain][stage - 1];
      end
    end
  end
  capture_sampled = 1'b0;
endtask

task automatic compare_out(logic [CHAIN_COUNT-1:0] port_out);
  for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
    int last = CHAIN_LENGTH[chain] - 1;
    bit expected = model_value[chain][last] ^ CHAIN_INVERT_OUT[chain];
    if (!model_known[chain][last])
      continue;
    compared[chain]++;
    if (port_out[chain] !== expected) begin
      mismatches++;
      fail($sformatf("chain %0d shifted out %b, expected %b", chain, port_out[chain], expected));
    end
  end
endtask

// the flops themselves against the expected load: the chain order and inversions are the pattern reference
task automatic check_probes(string moment);
  for (int chain = 0; chain < CHAIN_COUNT; chain++)
    for (int stage = 0; stage < CHAIN_LENGTH[chain]; stage++) begin
      if (!model_known[chain][stage])
        continue;
      probes_checked++;
      if (probe_qn[chain][stage] !== model_value[chain][stage]) begin
        probe_mismatches++;
        fail($sformatf("%s: chain %0d stage %0d holds %b, expected %b", moment, chain, stage,
                       probe_qn[chain][stage], model_value[chain][stage]));
      end
    end
endtask

// every chain must have been compared over at least the given number of bits
task automatic verdict(longint least);
  for (int chain = 0; chain < CHAIN_COUNT; chain++)
    if (compared[chain] < least)
      fail($sformatf("chain %0d compared on %0d bits, fewer than %0d", chain, compared[chain], least));
  for (int chain = 0; chain < CHAIN_COUNT; chain++)
    $display("chain %0d: %0d stages, %0d bits compared", chain, CHAIN_LENGTH[chain], compared[chain]);
  $display("%0d flop states checked, %0d wrong; %0d bits shifted out wrong", probes_checked, probe_mismatches,
           mismatches);
  if (probes_checked == 0)
    fail("no flop state was checked");
  if (errors == 0) begin
    $display("SCAN PASS");
  end else begin
    $display("SCAN FAIL (%0d errors)", errors);
    $fatal(1, "scan shift simulation failed");
  end
endtask
