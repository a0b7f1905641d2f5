# ABC's buffers go before the outline is sized, so the utilization counts only the logic.
remove_buffers
