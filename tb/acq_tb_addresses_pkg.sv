// Register map and APB commands for the testbench

`timescale 1ns/1ps

package acq_tb_addresses_pkg;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] PRIMARY_LENGTH = 12'h020;
  localparam logic [11:0] SECONDARY_LENGTH = 12'h024;
  localparam logic [11:0] SECONDARY_BASE = 12'h028;
  localparam logic [11:0] EPOCHS = 12'h02C;
  localparam logic [11:0] CODE_PHASE = 12'h030;
  localparam logic [11:0] CARRIER_STEP = 12'h034;
  localparam logic [11:0] CARRIER_PHASE = 12'h038;
  localparam logic [11:0] FFT_SHIFT = 12'h03C;
  localparam logic [11:0] THRESHOLD = 12'h040;
  localparam logic [11:0] PASS_TAG = 12'h044;
  localparam logic [11:0] CODE_ADDR = 12'h050;
  localparam logic [11:0] CODE_DATA_LO = 12'h054;
  localparam logic [11:0] CODE_DATA_HI = 12'h058;
  localparam logic [11:0] COMBINE_CYCLES = 12'h060;
  localparam logic [11:0] PASS_COUNT = 12'h064;
  localparam logic [11:0] OVER_COUNT = 12'h068;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int START_ERROR = 2;
  localparam int ABORTED = 3;
  localparam int CORE_READY = 4;

  // Commands of the APB master
  localparam int APB_ACCESS = 0;
  localparam int APB_READ = 1;
  localparam int APB_WRITE = 2;
  localparam int APB_EXPECT = 3;
  localparam int APB_REFUSED = 4;
  localparam int APB_OPEN_READ = 5;
  localparam int APB_OPEN_WRITE = 6;
  localparam int APB_IDLE = 7;

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ID: return "ID";
      CONTROL: return "CONTROL";
      STATUS: return "STATUS";
      IRQ_STATUS: return "IRQ_STATUS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      PRIMARY_LENGTH: return "PRIMARY_LENGTH";
      SECONDARY_LENGTH: return "SECONDARY_LENGTH";
      SECONDARY_BASE: return "SECONDARY_BASE";
      EPOCHS: return "EPOCHS";
      CODE_PHASE: return "CODE_PHASE";
      CARRIER_STEP: return "CARRIER_STEP";
      CARRIER_PHASE: return "CARRIER_PHASE";
      FFT_SHIFT: return "FFT_SHIFT";
      THRESHOLD: return "THRESHOLD";
      PASS_TAG: return "PASS_TAG";
      CODE_ADDR: return "CODE_ADDR";
      CODE_DATA_LO: return "CODE_DATA_LO";
      CODE_DATA_HI: return "CODE_DATA_HI";
      COMBINE_CYCLES: return "COMBINE_CYCLES";
      PASS_COUNT: return "PASS_COUNT";
      OVER_COUNT: return "OVER_COUNT";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

endpackage
