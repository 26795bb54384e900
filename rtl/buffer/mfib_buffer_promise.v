`default_nettype none

// the free-cell promise of the next cycle, kept so that its copy of the
// allocation term is not merged with the unit's own. The pop of the free
// FIFO is taken from the same copy, next to its register.
(* keep_hierarchy *)
module mfib_buffer_promise (
    input  wire clk,
    input  wire rst,
    input  wire fresh_two,
    input  wire fresh_left,
    input  wire fifo_valid,
    input  wire fifo_next,
    input  wire port_go,
    input  wire port_drop,
    input  wire host_write,
    output reg  avail,
    output wire fifo_pop
);

    wire alloc = (port_go & ~port_drop & avail) | host_write;

    assign fifo_pop = alloc & ~fresh_left;

    // one cell left after this cycle's allocation, or one cell and no
    // allocation
    wire next_cycle = fresh_two | (fresh_left & fifo_valid) | fifo_next
                    | ((fresh_left | fifo_valid) & ~alloc);

    always @(posedge clk or posedge rst) begin
        if (rst)
            avail <= 1'b0;
        else
            avail <= next_cycle;
    end

endmodule

`default_nettype wire
