// Combahee-CLU counter saturation testbench

`timescale 1ns/1ps

module saturation_tb;

  localparam logic [3:0] KIND_DEPOSIT = 4'd9;

  // The sign-off bench drives and checks everything at the ports
  clu_tb bench ();

  int deposits = 0;

  // No input reaches 2^32 - 1 in a simulation, so the counter registers are set through the hierarchy.
  // This works on the RTL only, which is why the sign-off bench does not do it.
  task automatic deposit(input int index, input logic [31:0] value);
    case (index)
      0: bench.dut.u_counter_sync.count[0] = value;
      1: bench.dut.u_counter_sync.count[1] = value;
      2: bench.dut.u_counter_sync.count[2] = value;
      3: bench.dut.u_counter_sync.count[3] = value;
      4: bench.dut.u_counter_sync.count[4] = value;
      5: bench.dut.u_counter_sync.count[5] = value;
      6: bench.dut.u_counter_sync.count[6] = value;
      7: bench.dut.u_counter_sync.count[7] = value;
      8: bench.dut.u_counter_sync.count[8] = value;
      9: bench.dut.u_counter_sync.count[9] = value;
      default: bench.fail($sformatf("no counter %0d to deposit", index));
    endcase
  endtask

  // Deposit in the middle of the scheduled cycle, so that its increments add to the new value
  initial begin
    logic [127:0] payload;
    int current;
    current = -1;
    wait (bench.loaded);
    for (int index = 0; index < bench.entry_count; index++) begin
      if (bench.kind_of(index) == KIND_DEPOSIT) begin
        payload = bench.payload_of(index);
        while (current < bench.cycle_of(index)) begin
          @(negedge bench.clk);
          current = bench.cycle - 1;
        end
        if (current != bench.cycle_of(index))
          bench.fail($sformatf("deposit of cycle %0d made in cycle %0d", bench.cycle_of(index), current));
        deposit(int'(payload[35:32]), payload[31:0]);
        deposits++;
        $display("cycle %0d: counter %0d deposited as 0x%08h", current, payload[35:32], payload[31:0]);
      end
    end
    if (deposits == 0)
      bench.fail("no counter deposits in the vectors");
    $display("saturation_tb: %0d counter deposits", deposits);
  end

endmodule
