# Supply pins of new cells

# Join the supply pins of the buffers that the step added, since the flow connects them only in its final report
global_connect
