#!/usr/bin/env python3
# ============================================================================
# check_polarity_mutant_reasons.py  Directed runs of lane polarity mutants
# ============================================================================

import argparse
import os
import shutil
import sys

from check_mutant_reasons import ROOT, SELECT, build, monitor, read, replace_once, insert_before, port_names, \
    report, run_all, write



# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# All five sit in jrx_lane_rx, so every lane of every link carries the one
# that +mutant=N selects. The released logic of each changed register runs
# beside it for the monitors, and a second code group sync on the released
# restart shows whether the sync state ever differs.

def edit_lane_rx(text):
    old = """    jrx_sync u_sync_polarity (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (polarity),
        .q     (polarity_level)
    );"""
    new = """    logic polarity_level_reset;

    jrx_sync u_sync_polarity (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (polarity),
        .q     (polarity_level_reset)
    );

    // synchronizer without reset
    logic polarity_stage1_free;
    logic polarity_stage2_free;

    always_ff @(posedge rx_clk) begin
        polarity_stage1_free <= polarity;
        polarity_stage2_free <= polarity_stage1_free;
    end

    assign polarity_level = (mutant_select == 5) ? polarity_stage2_free : polarity_level_reset;"""
    text = replace_once(text, old, new)

    old = """    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            polarity_previous <= 1'b0;
            polarity_hold     <= 2'd0;
        end else begin
            polarity_previous <= polarity_level;
            if (polarity_change) begin
                polarity_hold <= 2'd3;
            end else if (polarity_hold != 2'd0) begin
                polarity_hold <= polarity_hold - 2'd1;
            end
        end
    end"""
    new = """    logic       polarity_previous_reset;
    logic       polarity_previous_free;
    logic [1:0] polarity_hold_reset;
    logic [1:0] polarity_hold_free;
    logic [1:0] polarity_hold_released;
    logic [1:0] hold_load;

    assign hold_load = (mutant_select == 1) ? 2'd2 : (mutant_select == 2) ? 2'd1 : 2'd3;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            polarity_previous_reset <= 1'b0;
            polarity_hold_reset     <= 2'd0;
            polarity_hold_released  <= 2'd0;
        end else begin
            polarity_previous_reset <= polarity_level;
            if (polarity_change) begin
                polarity_hold_reset <= hold_load;
            end else if (polarity_hold_reset != 2'd0) begin
                polarity_hold_reset <= polarity_hold_reset - 2'd1;
            end
            if (polarity_change) begin
                polarity_hold_released <= 2'd3;
            end else if (polarity_hold_released != 2'd0) begin
                polarity_hold_released <= polarity_hold_released - 2'd1;
            end
        end
    end

    // previous value and hold without reset
    always_ff @(posedge rx_clk) begin
        polarity_previous_free <= polarity_level;
        if (polarity_change) begin
            polarity_hold_free <= 2'd3;
        end else if (polarity_hold_free != 2'd0) begin
            polarity_hold_free <= polarity_hold_free - 2'd1;
        end
    end

    assign polarity_previous = (mutant_select == 3) ? polarity_previous_free : polarity_previous_reset;
    assign polarity_hold     = (mutant_select == 4) ? polarity_hold_free : polarity_hold_reset;"""
    text = replace_once(text, old, new)

    # Code group sync on the released restart, beside the lane's own
    old = "    // ------------------------------------------------------------------------\n" \
          "    // Frame alignment, ILAS and user data\n"
    released_sync = """    logic       cs_init_released;
    logic       cs_data_released;
    logic       data_next_released;
    logic [1:0] checked_released;
    logic       sync_error_released;

    jrx_cgs u_cgs_released (
        .clk        (rx_clk),
        .rst_n      (rx_rst_n),
        .restart    (sync_rise | (|sequence_error) | (polarity_hold_released != 2'd0)),
        .comma      (comma),
        .invalid    (pair_disparity | pair_table),
        .cs_init    (cs_init_released),
        .cs_data    (cs_data_released),
        .data_next  (data_next_released),
        .checked    (checked_released),
        .sync_error (sync_error_released)
    );

"""
    text = insert_before(text, old, released_sync)

    # Differences before the first reset release are the random start of the
    # flip-flops without reset, so the monitors count from that release on
    body = SELECT + """
    logic started;

    always @(posedge rx_clk) begin
        if (rx_rst_n) started <= 1'b1;
    end

    initial started = 1'b0;
"""
    body += monitor(1, "rx_clk", "started && ((polarity_hold_reset != 2'd0) != (polarity_hold_released != 2'd0))",
                    "restart hold shorter than the released") \
        + monitor(1, "rx_clk", "started && ({cs_init, cs_data, checked} !== {cs_init_released, cs_data_released, checked_released})",
                  "code group sync state differs from the released", "_state") \
        + monitor(2, "rx_clk", "started && ((polarity_hold_reset != 2'd0) != (polarity_hold_released != 2'd0))",
                  "restart hold shorter than the released") \
        + monitor(2, "rx_clk", "started && ({cs_init, cs_data, checked} !== {cs_init_released, cs_data_released, checked_released})",
                  "code group sync state differs from the released", "_state") \
        + monitor(3, "rx_clk", "started && (polarity_previous_free !== polarity_previous_reset)",
                  "previous value differs from the released register") \
        + monitor(3, "rx_clk", "started && rx_rst_n && (polarity_previous_free !== polarity_previous_reset)",
                  "previous value differs out of reset", "_out") \
        + monitor(4, "rx_clk", "started && (polarity_hold_free !== polarity_hold_reset)",
                  "hold count differs from the released register") \
        + monitor(4, "rx_clk", "started && rx_rst_n && (polarity_hold_free !== polarity_hold_reset)",
                  "hold count differs out of reset", "_out") \
        + monitor(4, "rx_clk", "started && !rx_rst_n && (polarity_hold_free != 2'd0)",
                  "lane reset meets a running hold", "_hold") \
        + monitor(5, "rx_clk", "started && (polarity_stage2_free !== polarity_level_reset)",
                  "synchronized bit differs from the released synchronizer") \
        + monitor(5, "rx_clk", "started && rx_rst_n && (polarity_stage2_free !== polarity_level_reset)",
                  "synchronized bit differs out of reset", "_out")
    return insert_before(text, "endmodule", body)


POLARITY_RUNS = [("jrx_tb", "+test=polarity"), ("jrx_tb", "+test=polarity_resync")]
RESET_RUNS = [("jrx_tb", "+test=polarity_resets"), ("jrx_tb", "+test=polarity_clock_stop")]

MUTANTS = [
    {"number": 1, "name": "hold loaded with 2", "runs": POLARITY_RUNS,
     "condition": "a polarity change in CS_DATA on K28.5 and in user data, the joined word decoded after the hold"},
    {"number": 2, "name": "hold loaded with 1", "runs": POLARITY_RUNS,
     "condition": "a polarity change in CS_DATA on K28.5 and in user data, the joined word decoded after the hold"},
    {"number": 3, "name": "previous value without reset", "runs": RESET_RUNS,
     "condition": "a lane reset with the synchronized bit at 1"},
    {"number": 4, "name": "hold count without reset", "runs": RESET_RUNS,
     "condition": "a lane reset while the restart hold runs (lane clock stopped in the hold)"},
    {"number": 5, "name": "synchronizer without reset", "runs": RESET_RUNS,
     "condition": "a lane reset with the bit at 1, and with the lane clock stopped"},
]


# ----------------------------------------------------------------------------
# Mutated sources
# ----------------------------------------------------------------------------

def make_sources(work):
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    lane = os.path.join(rtl, "jrx_lane_rx.sv")
    write(lane, edit_lane_rx(read(lane)))

    top_ports = port_names(read(os.path.join(rtl, "jrx_top.sv")))
    link_ports = port_names(read(os.path.join(rtl, "jrx_link.sv")))
    log = ["`timescale 1ns/1ps",
           "module jrx_port_log #(parameter int WIDTH = 1) (input logic [WIDTH-1:0] ports);",
           "    always @(ports) $display(\"PORTS %m %0.3f %h\", $realtime, ports);",
           "endmodule",
           f"bind jrx_top jrx_port_log #(.WIDTH($bits({{{', '.join(top_ports)}}}))) u_port_log "
           f"(.ports({{{', '.join(top_ports)}}}));",
           f"bind jrx_link jrx_port_log #(.WIDTH($bits({{{', '.join(link_ports)}}}))) u_port_log "
           f"(.ports({{{', '.join(link_ports)}}}));"]
    write(os.path.join(work, "jrx_port_log.sv"), "\n".join(log) + "\n")


def main():
    parser = argparse.ArgumentParser(description="directed runs of the lane polarity mutants")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "polarity_mutant_reasons"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", type=int, nargs="*")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    make_sources(work)

    if not build(work, "jrx_tb", "tb/jrx_tb.sv", arguments.jobs):
        sys.exit(f"check-polarity-mutant-reasons: FAIL, build of jrx_tb (see {work}/jrx_tb/build.log)")

    chosen = [mutant for mutant in MUTANTS if not arguments.only or mutant["number"] in arguments.only]
    for mutant in chosen:
        print(f"mutant {mutant['number']}: {mutant['name']}")
    results = run_all(work, chosen, arguments.jobs)
    if report(chosen, results):
        print("check-polarity-mutant-reasons: FAIL, a reference run did not pass")
        return 1
    print("check-polarity-mutant-reasons: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
