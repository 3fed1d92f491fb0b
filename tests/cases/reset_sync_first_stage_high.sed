# Hold the first stage high from the reset on, so the output rises on the first edge after the release
s/first_stage <= 1'b0;/first_stage <= 1'b1;/
