// Extended Hamming (32,26) encoder for table words.
module sora_secded_encode (
    input  logic [25:0] data,
    output logic [31:0] word
);

    // DATA AT THE NON-POWER-OF-TWO POSITIONS
    logic [31:0] spread;

    assign spread = {data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 3'b000};

    // CHECK BITS
    logic [4:0] check;

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            check[j] = 1'b0;
            for (int k = 1; k < 32; k++) begin
                if (k[j]) begin
                    check[j] = check[j] ^ spread[k];
                end
            end
        end
    end

    // OVERALL PARITY
    logic [31:1] coded;

    always_comb begin
        coded = spread[31:1];
        for (int j = 0; j < 5; j++) begin
            coded[1 << j] = check[j];
        end
    end

    assign word = {coded, ^coded};

endmodule
