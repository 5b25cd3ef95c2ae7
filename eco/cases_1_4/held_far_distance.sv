// slot 4's distance bit 19 (the far right entry's bit 1) held at 0 after every load
module held_far_distance;
    initial begin
        forever begin
            @(pyrite_aci_tb.dut.g_slot[4].u_slot.u_fine.distance);
            if (pyrite_aci_tb.dut.g_slot[4].u_slot.u_fine.distance[19] !== 1'b0) begin
                pyrite_aci_tb.dut.g_slot[4].u_slot.u_fine.distance[19] = 1'b0;
            end
        end
    end
endmodule

bind pyrite_aci_tb held_far_distance u_held ();
