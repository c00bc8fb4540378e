#!/usr/bin/env python3
"""Write the scan shift testbench for a chain list."""

import argparse
import re
import sys

PIN = re.compile(r"^p([0-3])_(rx|tx)_data\[([0-3])\]$")

BENCH = """\
`timescale 1ns/1ps

// Scan shift through every chain of {chain_list}
module scan_shift_tb;

    localparam realtime SCAN_PERIOD = 40ns;
    localparam int CHAINS = {chains};
    localparam int LONGEST = {longest};
    localparam int CYCLES = 2 * LONGEST + 64;
    localparam int REPORT_LIMIT = 10;

    // chain k: flops, scan-in port and bit, scan-out port and bit
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam int IN_PORT [CHAINS] = '{{{in_ports}}};
    localparam int IN_BIT [CHAINS] = '{{{in_bits}}};
    localparam int OUT_PORT [CHAINS] = '{{{out_ports}}};
    localparam int OUT_BIT [CHAINS] = '{{{out_bits}}};
    localparam int NUMBER [CHAINS] = '{{{numbers}}};

    logic core_clk = 1'b0;
    logic port_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b0;
    logic spi_mosi = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [3:0] rx_data [4] = '{{default: 4'h0}};
    logic       rx_frame [4] = '{{default: 1'b0}};
    wire  [3:0] tx_data [4];
    wire        tx_frame [4];
    wire        spi_miso;

    vergennes dut (
        .p0_rx_data  (rx_data[0]),
        .p0_rx_frame (rx_frame[0]),
        .p0_tx_data  (tx_data[0]),
        .p0_tx_frame (tx_frame[0]),
        .p1_rx_data  (rx_data[1]),
        .p1_rx_frame (rx_frame[1]),
        .p1_tx_data  (tx_data[1]),
        .p1_tx_frame (tx_frame[1]),
        .p2_rx_data  (rx_data[2]),
        .p2_rx_frame (rx_frame[2]),
        .p2_tx_data  (tx_data[2]),
        .p2_tx_frame (tx_frame[2]),
        .p3_rx_data  (rx_data[3]),
        .p3_rx_frame (rx_frame[3]),
        .p3_tx_data  (tx_data[3]),
        .p3_tx_frame (tx_frame[3]),
        .core_clk    (core_clk),
        .port_clk    (port_clk),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    logic pattern [CHAINS][CYCLES];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];

    initial begin
        int failures;
        void'($urandom(1));
        for (int k = 0; k < CHAINS; k++)
            for (int cycle = 0; cycle < CYCLES; cycle++)
                pattern[k][cycle] = 1'($urandom);

        // spi_cs_n is held low because it clears the SPI shifter directly,
        // and rst_n high because test mode takes the resets from it unsynchronized.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int k = 0; k < CHAINS; k++)
                rx_data[IN_PORT[k]][IN_BIT[k]] = pattern[k][cycle];
            #(SCAN_PERIOD / 2) port_clk = 1'b1;
            #(SCAN_PERIOD / 2) port_clk = 1'b0;

            // after edge n the last flop holds the bit applied before edge n - LENGTH + 1
            for (int k = 0; k < CHAINS; k++) begin
                logic seen;
                if (cycle < LENGTH[k] - 1)
                    continue;
                seen = tx_data[OUT_PORT[k]][OUT_BIT[k]];
                compared[k]++;
                if ($isunknown(seen))
                    unknown[k]++;
                else if (seen !== pattern[k][cycle - LENGTH[k] + 1])
                    mismatches[k]++;
                if ((seen !== pattern[k][cycle - LENGTH[k] + 1]) && unknown[k] + mismatches[k] <= REPORT_LIMIT)
                    $display("chain %0d, cycle %0d: p%0d_tx_data[%0d] is %b, expected %b", NUMBER[k], cycle,
                             OUT_PORT[k], OUT_BIT[k], seen, pattern[k][cycle - LENGTH[k] + 1]);
            end
        end

        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("chain %0d: p%0d_rx_data[%0d] to p%0d_tx_data[%0d], %0d flops, %0d bits compared, %0d wrong, %0d unknown",
                     NUMBER[k], IN_PORT[k], IN_BIT[k], OUT_PORT[k], OUT_BIT[k], LENGTH[k], compared[k],
                     mismatches[k], unknown[k]);
            if (compared[k] == 0 || mismatches[k] > 0 || unknown[k] > 0)
                failures++;
        end
        $display("scan: %0d of %0d chains shift correctly", CHAINS - failures, CHAINS);
        if (failures > 0)
            $display("BENCH FAIL");
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
"""


def read_chains(path):
    entries = {}
    summary = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 7 and words[1] == "scan_in" and words[3] == "scan_out" and words[5] == "length":
                summary[int(words[0])] = (words[2], words[4], int(words[6]))
            elif len(words) == 4 and words[0].isdigit() and words[1].isdigit():
                entries.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
            else:
                sys.exit(f"scan: {path}:{number}: unparsed line: {line.strip()}")

    chains = []
    if not summary:
        sys.exit(f"scan: {path} lists no chain")
    if set(entries) != set(summary):
        sys.exit(f"scan: chains with entries {sorted(entries)} differ from chains with pins {sorted(summary)}")
    for chain in sorted(summary):
        scan_in, scan_out, length = summary[chain]
        positions = sorted(position for position, _, _ in entries[chain])
        if positions != list(range(length)):
            sys.exit(f"scan: chain {chain} has positions that are not 0 to {length - 1}")
        flops = sum(1 for _, _, tree in entries[chain] if tree != "lockup")
        pins = [PIN.match(scan_in), PIN.match(scan_out)]
        if not pins[0] or pins[0].group(2) != "rx" or not pins[1] or pins[1].group(2) != "tx":
            sys.exit(f"scan: chain {chain} has pins {scan_in} and {scan_out}")
        chains.append({"number": chain, "flops": flops,
                       "in": (int(pins[0].group(1)), int(pins[0].group(3))),
                       "out": (int(pins[1].group(1)), int(pins[1].group(3)))})
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_list")
    parser.add_argument("out")
    parser.add_argument("--netlist", help="netlist whose scan flops must all be on the chains")
    parser.add_argument("--scan-cell", default="sg13g2_sdfrbp", help="prefix of the scan flop masters")
    args = parser.parse_args()

    chains = read_chains(args.chain_list)
    listed = sum(chain["flops"] for chain in chains)
    if args.netlist:
        cell = re.compile(r"^\s*%s\w*\s" % re.escape(args.scan_cell))
        with open(args.netlist) as netlist:
            present = sum(1 for line in netlist if cell.match(line))
        if present != listed:
            sys.exit(f"scan: {args.netlist} has {present} scan flops, the chain list {listed}")

    def joined(key):
        return ", ".join(str(value) for value in key)

    with open(args.out, "w") as out:
        out.write(BENCH.format(
            chain_list=args.chain_list,
            chains=len(chains),
            longest=max(chain["flops"] for chain in chains),
            lengths=joined(chain["flops"] for chain in chains),
            in_ports=joined(chain["in"][0] for chain in chains),
            in_bits=joined(chain["in"][1] for chain in chains),
            out_ports=joined(chain["out"][0] for chain in chains),
            out_bits=joined(chain["out"][1] for chain in chains),
            numbers=joined(chain["number"] for chain in chains)))
    print(f"scan: {len(chains)} chains, {listed} flops, longest {max(chain['flops'] for chain in chains)}")


if __name__ == "__main__":
    main()
