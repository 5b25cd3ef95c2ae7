// slot 1's sum of an arriving residual with its sign bit held at 1
module held_turned_sum;
    initial begin
        force pyrite_aci_tb.dut.g_slot[1].u_slot.u_fine.arriving_sum =
            {1'b1, 13'(pyrite_aci_tb.dut.g_slot[1].u_slot.u_fine.arriving_re
                       + pyrite_aci_tb.dut.g_slot[1].u_slot.u_fine.arriving_im)};
    end
endmodule

bind pyrite_aci_tb held_turned_sum u_held ();
