s/stage3_data <= stage2_data | {13'd0, stage2_rejected, 2'd0};/stage3_data <= stage2_data;/
