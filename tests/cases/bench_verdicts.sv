`timescale 1ns/1ps

// Logs that the bench runner must judge, one a +case
module bench_verdicts;

    string name;

    initial begin
        if (!$value$plusargs("case=%s", name))
            name = "pass";
        #10ns;
        case (name)
            "pass": begin
                $display("BENCH PASS");
            end
            "fail": begin
                $display("BENCH FAIL");
            end
            "fail_then_pass": begin
                $display("BENCH FAIL");
                $display("BENCH PASS");
            end
            "error_then_pass": begin
                $error("scoreboard mismatch");
                $display("BENCH PASS");
            end
            "pass_not_last": begin
                $display("BENCH PASS");
                $display("run finished");
            end
            "silent": begin
            end
            // runs past the runner's time-out
            "hang": begin
                forever #1us;
            end
            default: begin
                $fatal(1, "unknown case %s", name);
            end
        endcase
        $finish;
    end

endmodule
