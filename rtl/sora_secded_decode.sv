// Extended Hamming (32,26) decoder: corrects one error, flags two.
module sora_secded_decode (
    input  logic [31:0] word,
    output logic [25:0] data,
    output logic        corrected,
    output logic        double
);

    // SYNDROME AND PARITY
    logic [4:0] syndrome;
    logic       parity;

    always_comb begin
        syndrome = 5'd0;
        for (int k = 1; k < 32; k++) begin
            if (word[k]) begin
                syndrome = syndrome ^ k[4:0];
            end
        end
    end

    assign parity = ^word;

    // CORRECTION
    // A syndrome of zero with odd parity points at w[0], which carries no data.
    logic [31:0] flip;
    logic [31:0] fixed;

    assign flip = {31'd0, parity} << syndrome;
    assign fixed = word ^ flip;

    assign data = {fixed[31:17], fixed[15:9], fixed[7:5], fixed[3]};
    assign corrected = parity;
    assign double = !parity && (syndrome != 5'd0);

endmodule
