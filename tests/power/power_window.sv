// Activity window of a power run, dumped a fixed time after the run's load is in place.
module power_window (
    input wire rst_n
);

    import punelo_tb_pkg::*;

    string dump_file;
    int    load_ports = 0;         // ports whose frames must flow through the window
    real   settle_us = 20.0;
    real   length_us = 20.0;
    real   burst_interval_us = 65536 * 25.0 / 1000.0;

    // Frames wait in both directions of every loaded port. The MAC's own queue is read, since its busy
    // count also holds the host's configuration requests on port 0.
    function automatic bit traffic_running();
        for (int p = 0; p < 4; p++)
            if (load_ports[p] && (far_ends[p] == null || macs[p] == null || !far_ends[p].data_enable
                                  || far_ends[p].busy() == 0 || macs[p].tx_queue.size() == 0))
                return 0;
        return 1;
    endfunction

    function automatic void check_load(string when);
        if (load_ports != 0 && !traffic_running())
            for (int p = 0; p < 4; p++)
                if (load_ports[p])
                    $display("POWER WINDOW ERROR: at the window %s port %0d has %0d frames from the far end and %0d from the MAC",
                             when, p, far_ends[p].busy(), macs[p].tx_queue.size());
    endfunction

    initial begin
        if ($value$plusargs("power_dump=%s", dump_file)) begin
            void'($value$plusargs("power_load=%b", load_ports));
            void'($value$plusargs("power_settle_us=%f", settle_us));
            void'($value$plusargs("power_length_us=%f", length_us));

            // MARK
            // The bench pulses rst_n once after time zero; the mark is its release, then traffic.
            @(negedge rst_n);
            @(posedge rst_n);
            while (!traffic_running())
                #(100.0);
            $display("POWER MARK %0.3f us: reset released, frames queued both ways on ports %04b", $realtime / 1000.0,
                     4'(load_ports));

            // WINDOW
            // With every link down the window is stretched to one wake-up burst interval, so that it holds
            // one burst of every port and the burst counts at its own duty. The idle run lasts past it.
            if (load_ports == 0 && length_us < burst_interval_us)
                length_us = burst_interval_us;
            #(settle_us * 1000.0);
            check_load("start");
            $display("POWER WINDOW START %0.3f us, %0.1f us long", $realtime / 1000.0, length_us);
            $dumpfile(dump_file);
            $dumpvars(0, punelo_tb.dut);
            #(length_us * 1000.0);
            check_load("end");
            $display("POWER WINDOW END %0.3f us, errors so far %0d", $realtime / 1000.0, error_count);
            $finish;
        end
    end

endmodule

bind punelo_tb power_window u_power_window (.rst_n(rst_n));
