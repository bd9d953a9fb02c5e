// E0's expectations for a bench that follows RTL built without RMI_REVISION_E0
`define RMI_REVISION_E0
