# Layout tool timer settings for the view read-back

# Time the inputs of a gate that share one net one at a time, as the
# Liberty tables and OpenROAD's timer do. By default the tool adds a delay
# for such inputs switching together, which no view or table carries.
set_joint_inputs 0
